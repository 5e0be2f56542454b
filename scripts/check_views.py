import argparse
import os
import re
import sys

NORTH_BUSES = ["cur", "prv", "bgi", "bgo"]
SIGNAL_LAYER = "Metal4"
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"


def read_lef(path):
    """Returns the die size, the pins with use, direction and rectangles by layer, and the blocked layers."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    size = None
    pins = {}
    blocked = set()
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            if in_obstruction:
                blocked.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, blocked


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_lef(path):
    faults = []
    (width, height), pins, blocked = read_lef(path)
    north = []
    south = []
    for name, pin in sorted(pins.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        if layers != {SIGNAL_LAYER}:
            faults.append(f"signal pin {name} on {sorted(layers)}, not {SIGNAL_LAYER} alone")
            continue
        boxes = [box for _, box in pin["shapes"]]
        centre = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        if any(box[3] == height for box in boxes):
            north.append((centre, name))
        elif any(box[1] == 0 for box in boxes):
            south.append((centre, name))
        else:
            faults.append(f"signal pin {name} is on neither the north nor the south edge")
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("no supply pins")
    if blocked != BLOCKED_LAYERS:
        faults.append(f"blockages on {sorted(blocked)}, expected {sorted(BLOCKED_LAYERS)}")
    with open(path) as handle:
        if re.search(rf"\b{CHIP_LAYER}\b", handle.read()):
            faults.append(f"{CHIP_LAYER}, which belongs to the chip, is used")

    # NORTH EDGE ORDER
    north.sort()
    groups = []
    for _, name in north:
        stream = name.split("_")[0]
        if not groups or groups[-1][0] != stream:
            groups.append((stream, []))
        groups[-1][1].append(name)
    if [stream for stream, _ in groups] != NORTH_BUSES:
        faults.append(f"north edge holds {[stream for stream, _ in groups]} from west to east, not {NORTH_BUSES}")
    for stream, names in groups:
        data = [name for name in names if bus_of(name) == f"{stream}_data"]
        bits = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in data]
        if bits != list(range(len(bits))):
            faults.append(f"{stream}_data does not run from bit 0 up, west to east")
        if set(names[len(data):]) != {f"{stream}_valid", f"{stream}_ready"}:
            faults.append(f"{stream} does not end with its valid and ready pins at its east end")
    if any(name.split("_")[0] in NORTH_BUSES for _, name in south):
        faults.append("a fetch stream pin is on the south edge")

    pitches = sorted(round(b[0] - a[0], 3) for a, b in zip(north, north[1:]))
    south.sort()
    south_order = []
    for _, name in south:
        if not south_order or south_order[-1] != bus_of(name):
            south_order.append(bus_of(name))
    print(f"LEF {path}: {width} x {height} um, {len(north)} north and {len(south)} south pins, "
          f"{len(supplies)} supply pins on {SUPPLY_LAYER}, blockages on {', '.join(sorted(blocked))}")
    if pitches:
        print(f"LEF north pin pitch {pitches[0]} to {pitches[-1]} um, "
              f"x {north[0][0]:.2f} to {north[-1][0]:.2f} um")
    print(f"LEF south order, west to east: {' '.join(south_order)}")
    return faults


def check_sdc(path):
    faults = []
    with open(path) as handle:
        text = "".join(line for line in handle if not line.startswith("#"))
    for word in ("source", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built"):
        if re.search(rf"\b{word}\b", text):
            faults.append(f"{path} still names {word}")
    if re.search(r"^set_driving_cell .*-library", text, re.MULTILINE):
        faults.append(f"{path} ties a driving cell to one corner's library")
    budgets = len(re.findall(r"^set_(?:input|output)_delay ", text, re.MULTILINE))
    if not budgets:
        faults.append(f"{path} holds no port budget")
    print(f"SDC {path}: {budgets} port delays")
    return faults


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, setup, hold = fields
                slacks[name] = (direction, setup, hold)
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks


def check_ports(block_path, view_path, tolerance_ps, fine_ps, label):
    faults = []
    block = read_slacks(block_path)
    view = read_slacks(view_path)
    if set(block) != set(view):
        faults.append(f"{label}: ports differ, block only {sorted(set(block) - set(view))[:5]}, "
                      f"view only {sorted(set(view) - set(block))[:5]}")
    differences = []
    for name in sorted(set(block) & set(view)):
        direction = block[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            block_slack, view_slack = block[name][index], view[name][index]
            if block_slack == "INF" and view_slack == "INF":
                continue
            if "INF" in (block_slack, view_slack):
                faults.append(f"{label} {name} {check}: timed on one side only "
                              f"(block {block_slack}, view {view_slack})")
                continue
            block_slack, view_slack = float(block_slack), float(view_slack)
            difference = (view_slack - block_slack) * 1000.0
            differences.append((abs(difference), difference, name, direction, check, block_slack, view_slack))
            if abs(difference) > tolerance_ps:
                faults.append(f"{label} {name} {check}: view {view_slack:.3f} ns, block {block_slack:.3f} ns, "
                              f"off by {difference:+.1f} ps")
    if not differences:
        faults.append(f"{label}: no port is timed on both sides")
    timed = {}
    for name in sorted(set(block) & set(view)):
        if any(value != "INF" for value in view[name][1:]):
            timed[bus_of(name)] = timed.get(bus_of(name), 0) + 1
    groups = [f"{bus}[{count}]" if count > 1 else bus for bus, count in timed.items()]
    print(f"TIMED {label}: {sum(timed.values())} of {len(view)} ports, {' '.join(groups) or 'none'}")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            found = [entry for entry in differences if entry[3] == direction and entry[4] == check]
            found.sort(reverse=True)
            if not found:
                continue
            _, difference, name, _, _, block_slack, view_slack = found[0]
            over = [entry[2] for entry in found if entry[0] > fine_ps]
            print(f"PORTS {label} {direction} {check}: {len(found)} ports, worst {difference:+.1f} ps at {name} "
                  f"(block {block_slack:.3f} ns, view {view_slack:.3f} ns), {len(over)} over {fine_ps:g} ps "
                  f"{' '.join(over[:6])}".rstrip())
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--ports", nargs=2, action="append", default=[], metavar=("BLOCK", "VIEW"))
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--fine-ps", type=float, default=20.0, help="ports beyond this are counted and named")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    if not (arguments.lef or arguments.sdc or arguments.ports):
        parser.error("nothing to check")
    faults = []
    try:
        if arguments.lef:
            faults += check_lef(arguments.lef)
        for path in arguments.sdc:
            faults += check_sdc(path)
        for block_path, view_path in arguments.ports:
            scene = os.path.splitext(os.path.basename(view_path))[0].replace("view_", "").replace("_", " ")
            faults += check_ports(block_path, view_path, arguments.tolerance_ps, arguments.fine_ps,
                                  f"{arguments.label} {scene}".strip())
    except (OSError, ValueError, AttributeError) as error:
        faults.append(str(error))
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"VIEWS CHECK {'FAIL' if faults else 'PASS'} {arguments.label}".rstrip())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
