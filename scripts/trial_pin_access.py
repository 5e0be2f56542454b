import argparse
import re
import sys

import odb

MARKER = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)"
                    r"\s*on\s+Layer\s+(\S+)")


def wire_shapes(net):
    """(layer name, rectangle) of every segment and via of a net's routing."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(),
                                       (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
            else:
                shapes.append((shape.getTechLayer().getName(), box_of(shape)))
    return shapes


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def meet(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def touches(pin_shapes, shapes):
    return any(layer == pin_layer and meet(rect, pin_rect)
               for pin_layer, pin_rect in pin_shapes for layer, rect in shapes)


def is_signal(term):
    return term.getSigType() not in ("POWER", "GROUND")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), args.def_file)
    chip = database.getChip()
    if chip is None:
        print(f"FAIL no design read from {args.def_file}")
        print("TRIAL PIN ACCESS FAIL")
        return 1
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    faults = []
    lines = []

    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.master]
    if len(instances) != 1:
        print(f"FAIL the design holds {len(instances)} instances of {args.master}, not one")
        print("TRIAL PIN ACCESS FAIL")
        return 1
    instance = instances[0]

    # BLOCK PINS
    # A pin is reached when a segment or via of its net's routing touches one of its shapes on the same layer.
    cache = {}
    reached = 0
    pins = 0
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if net is None or not is_signal(iterm):
            continue
        pins += 1
        if net.getName() not in cache:
            cache[net.getName()] = wire_shapes(net)
        pin_shapes = [(layer.getName(), box_of(rect)) for layer, rect in iterm.getGeometries()]
        if touches(pin_shapes, cache[net.getName()]):
            reached += 1
        else:
            faults.append(f"{instance.getName()}/{iterm.getMTerm().getName()} (net {net.getName()}) is not reached by "
                          f"its routing")
    lines.append(f"PIN block {instance.getName()}: {reached} of {pins} connected signal pins reached")
    if not pins:
        faults.append(f"{instance.getName()} has no connected signal pin")

    # TOP PORTS
    reached = 0
    ports = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or not is_signal(bterm):
            continue
        ports += 1
        if net.getName() not in cache:
            cache[net.getName()] = wire_shapes(net)
        pin_shapes = [(box.getTechLayer().getName(), box_of(box)) for pin in bterm.getBPins()
                      for box in pin.getBoxes()]
        if touches(pin_shapes, cache[net.getName()]):
            reached += 1
        else:
            faults.append(f"port {bterm.getName()} (net {net.getName()}) is not reached by its routing")
    lines.append(f"PIN top ports: {reached} of {ports} connected signal ports reached")
    if not ports:
        faults.append("the top has no connected signal port")

    # ROUTER MARKERS
    # Markers within the margin of the block's outline, inside or outside it.
    outline = box_of(instance.getBBox())
    margin = round(args.margin * dbu)
    outer = (outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin)
    inner = (outline[0] + margin, outline[1] + margin, outline[2] - margin, outline[3] - margin)
    try:
        with open(args.drc) as report:
            text = report.read()
    except OSError as error:
        faults.append(f"no router DRC report: {error}")
        text = None
    if text is not None:
        markers = MARKER.findall(text)
        if "violation" in text.lower() and not markers:
            faults.append(f"{args.drc} holds violations in a form that was not read")
        near = []
        for x1, y1, x2, y2, layer in markers:
            rect = tuple(round(float(value) * dbu) for value in (x1, y1, x2, y2))
            inside = inner[0] < rect[0] and inner[1] < rect[1] and rect[2] < inner[2] and rect[3] < inner[3]
            if meet(rect, outer) and not inside:
                near.append(f"{layer} ({x1}, {y1}) - ({x2}, {y2})")
        lines.append(f"PIN router markers: {len(markers)} in all, {len(near)} within {args.margin:g} um of the "
                     f"block's edges")
        for marker in near[:20]:
            lines.append(f"PIN marker near the block: {marker}")
        if near:
            faults.append(f"{len(near)} router markers within {args.margin:g} um of the block's edges")

    lines.extend(f"FAIL {fault}" for fault in faults[:50])
    if len(faults) > 50:
        lines.append(f"FAIL and {len(faults) - 50} more")
    lines.append("TRIAL PIN ACCESS FAIL" if faults else "TRIAL PIN ACCESS PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
