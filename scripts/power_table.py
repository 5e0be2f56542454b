import argparse
import collections
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("SRAMs", "clock buffers", "clock gates", "flops", "logic", "other")
NO_UNIT = "(no unit)"

# Units below the first name level that get a row of their own
SUBUNITS = (
    "u_ingest.u_cur_buffer",
    "u_ingest.u_prv_buffer",
    "u_ingest.u_bgi_buffer",
    "u_classifier.neighbor_store",
)

# CELL KINDS
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
GATE_CELL = re.compile(r"^sg13g2_slgcp_")
FLOP_CELL = re.compile(r"^sg13g2_sdfrbpq_")
OTHER_CELL = re.compile(r"^sg13g2_(fill|decap|tie|antenna|tap)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|spare_clock_root)")

# Synthesis flattens the design, so only flops, gates and macros keep their unit in the name
UNNAMED_CLASSES = (
    ("clock tree", TREE_NAME),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$")),
    ("fill, tie and antenna", re.compile(r"^(FILLER|TAP|ANTENNA|PHY|TIE)")),
    ("synthesized logic", re.compile(r"^_\d+_$")),
)

# REGISTER NAMES
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
LOOP_INDEX = re.compile(r"(\bg_\w+)\[\d+\]")

# PINS
# Clock paths run through buffers and inverters (A to X or Y) and through clock gates (CLK to GCLK).
TREE_OUTPUTS = ("X", "Y")
GATE_INPUT = "CLK"
GATE_OUTPUT = "GCLK"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
IGNORED_ENDPOINTS = {"SCD", "SCE", "RESET_B", "CLK", "A_CLK"}


class InputError(Exception):
    pass


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            if not instance or not cell:
                raise InputError(f"{path}:{number}: empty instance or cell name")
            try:
                powers = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number: {line[:120]}")
            rows.append((instance, cell, *powers))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_nets(path, clock_port):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    nets = {}
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif current is not None:
                text.append(stripped)
            else:
                continue

            # The connections end where the first property or the semicolon starts
            joined = " ".join(text)
            ends = [position for position in (joined.find(" + "), joined.find(";")) if position >= 0]
            if not ends:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined[:min(ends)])
            nets[current] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
            current = None
    if not in_nets:
        raise InputError(f"{path}: no NETS section")
    if not nets:
        raise InputError(f"{path}: no nets")
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    if ("PIN", clock_port) not in pin_net:
        raise InputError(f"{path}: no net on the clock port {clock_port}")
    return nets, pin_net


def trace_clock_tree(nets, pin_net, clock_port, cells):
    """Clock buffers and sinks with the gate (None for the free clock) at their root, and each gate's depth."""
    buffer_gate = {}
    sink_gate = {}
    gate_depth = {}
    queue = [(pin_net[("PIN", clock_port)], None, 0)]
    seen = set()
    while queue:
        net, gate, depth = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            cell = cells.get(instance, "")
            if TREE_CELL.match(cell) and pin == "A":
                buffer_gate[instance] = gate
                queue.extend((pin_net[(instance, output)], gate, depth + 1) for output in TREE_OUTPUTS
                             if (instance, output) in pin_net)
            elif GATE_CELL.match(cell) and pin == GATE_INPUT:
                gate_depth[instance] = depth
                if (instance, GATE_OUTPUT) in pin_net:
                    queue.append((pin_net[(instance, GATE_OUTPUT)], instance, 0))
            else:
                sink_gate[instance] = gate
    return buffer_gate, sink_gate, gate_depth


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT")


def logic_by_fanout(nets, kinds, units):
    """Units of the flops, gates and SRAMs that each logic cell drives through other logic."""
    driver = {}
    inputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if is_output(pin):
                driver[net] = instance
            else:
                inputs[instance].append((net, pin))
    reached = collections.defaultdict(set)
    endpoints = collections.defaultdict(list)
    for instance, kind in kinds.items():
        if kind in ("flops", "SRAMs", "clock gates") and not units[instance].startswith(NO_UNIT):
            endpoints[units[instance]].extend(net for net, pin in inputs[instance] if pin not in IGNORED_ENDPOINTS)
    for unit, queue in endpoints.items():
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or kinds.get(source) != "logic" or unit in reached[source]:
                continue
            reached[source].add(unit)
            queue.extend(net for net, _ in inputs[source])
    return reached


def unit_of(instance):
    for subunit in SUBUNITS:
        if instance.startswith(subunit + "."):
            return subunit
    if "." in instance:
        return instance.split(".", 1)[0]
    for name, pattern in UNNAMED_CLASSES:
        if pattern.match(instance):
            return f"{NO_UNIT} {name}"
    return f"{NO_UNIT} other"


def kind_of(instance, cell, buffers):
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if instance in buffers:
        return "clock buffers"
    if GATE_CELL.match(cell):
        return "clock gates"
    if FLOP_CELL.match(cell):
        return "flops"
    if OTHER_CELL.match(cell):
        return "other"
    return "logic"


def register_group(instance, merge=False):
    name = BIT_INDEX.sub("", FLOP_SUFFIX.sub("", instance))
    return LOOP_INDEX.sub(r"\1[*]", name) if merge else name


def analyse(path, layout, clock_port, merge):
    rows = read_instances(path)
    cells = {row[0]: row[1] for row in rows}
    by_name = {row[0] for row in rows if TREE_NAME.match(row[0]) and TREE_CELL.match(row[1])}
    nets = None
    if layout:
        nets, pin_net = read_nets(layout, clock_port)
        buffer_gate, sink_gate, gate_depth = trace_clock_tree(nets, pin_net, clock_port, cells)
        buffers = set(buffer_gate)
        method = (f"clock buffers are the buffers and inverters on the clock nets traced from {clock_port} in "
                  f"{layout}")
    else:
        buffers, buffer_gate, sink_gate, gate_depth = by_name, {}, {}, {}
        method = "clock buffers are found by the clock tree's instance names (clkbuf_, clkload, spare_clock_root)"

    kinds = {}
    units = {}
    result = {
        "method": method,
        "buffers_by_name": len(by_name),
        "kind": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]),
        "unit": collections.defaultdict(float),
        "matrix": collections.defaultdict(float),
        "groups": collections.defaultdict(lambda: [0, 0.0, set(), set()]),
        "total": 0.0,
        "fanout": None,
        "tree": collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0]),
        "gate_depth": gate_depth,
    }
    for instance, cell, internal, switching, leakage, total in rows:
        kind = kind_of(instance, cell, buffers)
        unit = unit_of(instance)
        kinds[instance] = kind
        units[instance] = unit
        entry = result["kind"][kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        result["unit"][unit] += total
        result["matrix"][(unit, kind)] += total
        result["total"] += total
        if layout and instance in buffer_gate:
            entry = result["tree"][buffer_gate[instance] or clock_port]
            entry[0] += 1
            entry[1] += total
        elif layout and instance in gate_depth:
            result["tree"][instance][5] += total
        elif layout and instance in sink_gate:
            entry = result["tree"][sink_gate[instance] or clock_port]
            entry[2] += 1
            entry[3] += total
        if kind == "flops":
            group = result["groups"][(unit, register_group(instance, merge))]
            group[0] += 1
            group[1] += total
            group[2].add("yes" if "$_DFFE_" in instance else "no")
            if layout:
                gate = sink_gate.get(instance, "")
                group[3].add(gate.rsplit(".u_cell", 1)[0] if gate else "clk")
    result["clock_buffers"] = result["kind"]["clock buffers"][0]

    # LOGIC BY FAN-OUT
    if nets is not None:
        reached = logic_by_fanout(nets, kinds, units)
        fanout = collections.defaultdict(float)
        matrix = collections.defaultdict(float)
        for instance, cell, _, _, _, total in rows:
            unit = units[instance]
            if kinds[instance] == "logic" and unit.startswith(NO_UNIT):
                if len(reached[instance]) == 1:
                    unit = next(iter(reached[instance]))
                elif reached[instance]:
                    unit = "(shared by units)"
                else:
                    unit = "(no register fan-out)"
            if kinds[instance] == "logic":
                fanout[unit] += total
            matrix[(unit, kinds[instance])] += total
        result["fanout"] = fanout
        result["matrix_fanout"] = matrix
    return result


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "-"


def is_number(text):
    return re.fullmatch(r"-?[\d.]+|-", str(text)) is not None


def print_table(title, header, rows, note=None):
    print(f"### {title}\n")
    if note:
        print(f"{note}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |")
    print("|" + "|".join("-" * (width + 2) for width in widths) + "|")
    for row in rows:
        cells = [str(cell).rjust(width) if is_number(cell) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        print("| " + " | ".join(cells) + " |")
    print()


def unit_order(keys):
    named = sorted(unit for unit in keys if not unit.startswith("("))
    return named + sorted(unit for unit in keys if unit.startswith("("))


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off power runs by kind of cell, by unit and by "
                                                 "register group, side by side.")
    parser.add_argument("instances", nargs="+", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--def", dest="layouts", action="append", default=[],
                        help="final DEF whose clock nets give the clock buffers and the gated groups, once for all "
                             "files or once for each")
    parser.add_argument("--label", action="append", default=[], help="column name of each file")
    parser.add_argument("--clock", default="clk", help="clock port traced in the DEF")
    parser.add_argument("--merge-loops", action="store_true", help="one group for all indices of a generate loop")
    parser.add_argument("--groups", type=int, default=0, help="print only the N register groups of most power")
    arguments = parser.parse_args()

    files = arguments.instances
    layouts = arguments.layouts
    if len(layouts) not in (0, 1, len(files)):
        parser.error("give --def once, or once for each file")
    layouts = layouts * len(files) if len(layouts) == 1 else layouts or [None] * len(files)
    labels = arguments.label or [os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
                                 for path in files]
    if len(labels) != len(files):
        parser.error("give --label once for each file")

    try:
        results = [analyse(path, layout, arguments.clock, arguments.merge_loops)
                   for path, layout in zip(files, layouts)]
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    # BY KIND
    header = ["kind"]
    for label in labels:
        header += [f"{label} cells", f"{label} mW", f"{label} %"]
    rows = []
    for kind in KINDS + ("total",):
        row = [kind]
        for result in results:
            if kind == "total":
                row += [sum(entry[0] for entry in result["kind"].values()), milliwatts(result["total"]), "100.0"]
            else:
                entry = result["kind"][kind]
                row += [entry[0], milliwatts(entry[4]), share(entry[4], result["total"])]
        rows.append(row)
    notes = [f"{label}: {result['method']}; {result['clock_buffers']} clock buffers, "
             f"{result['buffers_by_name']} by name." for label, result in zip(labels, results)]
    print_table("Power by kind", header, rows, "\n".join(notes))

    for label, result in zip(labels, results):
        rows = [[kind] + [milliwatts(value) for value in result["kind"][kind][1:]] for kind in KINDS]
        rows.append(["total"] + [milliwatts(sum(entry[index] for entry in result["kind"].values()))
                                 for index in range(1, 5)])
        print_table(f"Power components by kind, {label}",
                    ["kind", "internal mW", "switching mW", "leakage mW", "total mW"], rows)

    # BY UNIT
    units = unit_order(set().union(*(result["unit"] for result in results)))
    header = ["unit"]
    for label in labels:
        header += [f"{label} mW", f"{label} %"]
    rows = []
    for unit in units + ["total"]:
        row = [unit]
        for result in results:
            value = result["total"] if unit == "total" else result["unit"].get(unit, 0.0)
            row += [milliwatts(value), share(value, result["total"])]
        rows.append(row)
    note = ("Units by instance name. Synthesis flattens the design, so combinational cells and the buffers that "
            "placement and repair add have no unit in their name and stand in rows of their own.")
    print_table("Power by unit", header, rows, note)

    for label, result in zip(labels, results):
        rows = []
        for unit in units + ["total"]:
            if unit == "total":
                values = [result["kind"][kind][4] for kind in KINDS]
            else:
                values = [result["matrix"].get((unit, kind), 0.0) for kind in KINDS]
            rows.append([unit] + [milliwatts(value) for value in values] + [milliwatts(sum(values))])
        print_table(f"Power by unit and kind in mW, {label}", ["unit", *KINDS, "total"], rows)

    if all(result["fanout"] is not None for result in results):
        keys = unit_order(set().union(*(result["fanout"] for result in results)))
        header = ["unit"]
        for label in labels:
            header += [f"{label} mW", f"{label} %"]
        rows = []
        for unit in keys + ["total"]:
            row = [unit]
            for result in results:
                logic = result["kind"]["logic"][4]
                value = logic if unit == "total" else result["fanout"].get(unit, 0.0)
                row += [milliwatts(value), share(value, logic)]
            rows.append(row)
        note = ("Each logic cell without a unit in its name is given to the unit whose flops, clock gates or SRAM "
                "inputs it drives through other logic. Scan, reset and clock pins are left out.")
        print_table("Logic power by the unit it feeds", header, rows, note)

        for label, result in zip(labels, results):
            matrix = result["matrix_fanout"]
            keys = unit_order({unit for unit, _ in matrix})
            rows = []
            for unit in keys + ["total"]:
                if unit == "total":
                    values = [result["kind"][kind][4] for kind in KINDS]
                else:
                    values = [matrix.get((unit, kind), 0.0) for kind in KINDS]
                rows.append([unit] + [milliwatts(value) for value in values] + [milliwatts(sum(values))])
            print_table(f"Power by unit and kind in mW with logic by fan-out, {label}", ["unit", *KINDS, "total"],
                        rows)

    # CLOCK TREE
    for label, result in zip(labels, results):
        if not result["tree"]:
            continue
        roots = sorted(result["tree"], key=lambda root: (root in result["gate_depth"], root))
        rows = []
        for root in roots:
            buffers, buffer_power, sinks, sink_power, _, gate_power = result["tree"][root]
            depth = result["gate_depth"].get(root)
            rows.append([root.rsplit(".u_cell", 1)[0], "-" if depth is None else depth, milliwatts(gate_power),
                         buffers, milliwatts(buffer_power), sinks, milliwatts(sink_power)])
        note = ("The free clock and each clock gate with the buffers and sinks (flops, SRAMs, gates) below it up to "
                "the next gate. 'depth' counts the buffers from the clock port to the gate.")
        print_table(f"Clock tree by root, {label}", ["root", "depth", "gate mW", "buffers", "buffers mW", "sinks",
                                                     "sinks mW"], rows, note)

    # BY REGISTER GROUP
    keys = set().union(*(result["groups"] for result in results))
    first = results[0]["groups"]
    order = sorted(keys, key=lambda key: (-(first[key][1] if key in first else 0.0), key))
    if arguments.groups:
        order = order[:arguments.groups]
    header = ["unit", "register group", "flop enable", "clock"]
    for label in labels:
        header += [f"{label} flops", f"{label} mW"]
    rows = []
    for unit, group in order:
        enables = set()
        clocks = set()
        for result in results:
            if (unit, group) in result["groups"]:
                enables |= result["groups"][(unit, group)][2]
                clocks |= result["groups"][(unit, group)][3]
        name = group[len(unit) + 1:] if group.startswith(unit + ".") else group
        row = [unit, name, "/".join(sorted(enables)), "/".join(sorted(clocks)) or "-"]
        for result in results:
            entry = result["groups"].get((unit, group))
            row += [entry[0], milliwatts(entry[1])] if entry else ["-", "-"]
        rows.append(row)
    note = ("Flops grouped by register name without the bit index. 'flop enable' says whether synthesis gave the "
            "group a recirculating enable, 'clock' names the clock gate at the root of its clock (from the DEF).")
    print_table("Power by register group", header, rows, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
