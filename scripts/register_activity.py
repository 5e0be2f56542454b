import argparse
import collections
import os
import re
import sys

from power_table import FLOP_CELL, LOOP_INDEX, InputError, print_table, read_instances, register_group, unit_of

# ENABLES
# Each register group may name the condition that loads it now (enable, for a clock gate or a recirculating
# flop enable) and the condition under which the value it loads is used (needed). Both are sampled in the cycle
# before the edge. A group without an enable loads on every edge, and needed defaults to the enable.
ENABLES = (
    (r"u_ingest\.g_hold\[(\d)\]\.data_q", "{u_ingest.g_hold[\\1].u_gate.enable}", "bit({u_ingest.accept}, \\1)"),
    (r"u_ingest\.g_hold\[\*\]\.data_q", "{u_ingest.ready_q} != 0", "{u_ingest.accept} != 0"),
    (r"u_ingest\.g_state\[(\d)\]\.g_half\[(\d)\]\.half_q", "{u_ingest.g_state[\\1].g_half[\\2].u_gate.enable}", None),
    (r"u_ingest\.g_state\[\*\]\.g_half\[\*\]\.half_q", "{u_ingest.write_state}", None),
    (r"u_ingest\.u_(cur|prv|bgi)_buffer\.read_data", None, "{u_ingest.bank_valid_q}"),
    (r"u_ingest\.u_(cur|prv|bgi)_buffer\.read_pair_q", None, "{u_ingest.read_q}"),
    (r"u_ingest\.(bank_beat_q|bank_slot_q|bank_parity_q)", None, "{u_ingest.read_q}"),
    (r"u_ingest\.(read_beat|read_slot|read_parity)", None, "{u_ingest.bank_valid_q}"),
    (r"u_ingest\.port_beat_q", "{u_ingest.accept} != 0", None),
    (r"u_diff_array\.g_lane\[(\d+|\*)\]\.u_lane\.\w+", None, "{u_diff_array.read_valid}"),
    (r"u_diff_array\.(lane_beat_q|lane_slot)", None, "{u_diff_array.read_valid}"),
    (r"u_diff_array\.beat_(bg|prv|count|offset|first_row|last_row|pair|slot)_q", None, "{u_diff_array.lane_valid}"),
    (r"u_diff_array\.pair_q", "{u_diff_array.u_pair_gate.enable}", None),
    (r"u_diff_array\.(sums_pair_q|sums_slot)", None, "{u_diff_array.beat_valid_q} and {u_diff_array.beat_last_row_q}"),
    (r"u_bg_update\.(bg_q|block_state_q)", None, "{u_diff_array.read_valid}"),
    (r"u_bg_update\.g_entry\[(\d)\]\.entry_q", "{u_bg_update.g_entry[\\1].u_gate.enable}", None),
    (r"u_bg_update\.g_entry\[\*\]\.entry_q", "{u_bg_update.lane_valid}", None),
    (r"u_bg_update\.head_q", "{u_bg_update.pixel_pop}", None),
    (r"u_classifier\.(new_state|block_count|block_sad)", "{u_classifier.sums_valid}", None),
    (r"u_classifier\.sum_(last|row|column|sad|count)", "{u_classifier.sums_valid}", None),
    (r"u_classifier\.cu(16|32|64)_(sad|count)", "{u_classifier.sum_valid}", None),
    (r"u_classifier\.neighbor_store\.channel_valid",
     "{u_classifier.neighbor_store.write_start} and not {u_classifier.neighbor_store.header_error}"
     " and {u_classifier.neighbor_store.x} == 0 and {u_classifier.neighbor_store.y} == 0", None),
    (r"u_classifier\.neighbor_store\.memory\.read_data", None, "{u_classifier.neighbor_store.issued_valid}"),
    (r"u_classifier\.neighbor_store\.(above|above_left|above_right|left|corner_class)",
     "{u_classifier.neighbor_store.read_start} or {u_classifier.neighbor_store.returned_valid}", None),
    (r"u_quadtree\.(depth\d_nodes|depth\d_node|depth\d_static|slot)", "{u_quadtree.nodes_load}", None),
    (r"u_quadtree\.(depth|position)", "{u_quadtree.nodes_load} or {u_quadtree.advance}", None),
    (r"u_quadtree\.output_record",
     "(not {u_quadtree.output_valid} or {u_quadtree.dec_ready}) and ({u_quadtree.skid_valid} or {u_quadtree.advance})",
     None),
    (r"u_quadtree\.skid_record",
     "{u_quadtree.output_valid} and not {u_quadtree.dec_ready} and {u_quadtree.advance}", None),
    (r"u_command\.ctx_slot", "{u_command.slot_written} != 0", None),
    (r"u_command\.t_pix", "{u_command.register_write} and {u_command.address} == 0", None),
    (r"u_command\.t_fg", "{u_command.register_write} and {u_command.address} == 1", None),
    (r"u_command\.t_count", "{u_command.register_write} and {u_command.address} == 2", None),
    (r"u_command\.t_light", "{u_command.register_write} and {u_command.address} == 3", None),
    (r"u_command\.t_prev", "{u_command.register_write} and {u_command.address} == 4", None),
    (r"u_command\.t_intra", "{u_command.register_write} and {u_command.address} == 5", None),
    (r"u_command\.t_static0", "{u_command.register_write} and {u_command.address} == 6", None),
    (r"u_command\.t_static1", "{u_command.register_write} and {u_command.address} == 7", None),
    (r"u_command\.t_static2", "{u_command.register_write} and {u_command.address} == 8", None),
    (r"u_command\.shift_k", "{u_command.register_write} and {u_command.address} == 9", None),
    (r"u_command\.write_slot", "{u_command.header}", None),
    (r"u_command\.retire_slot", "{u_command.ctx_retire}", None),
)

# UNITS BUSY
BUSY = (
    ("u_command", "a command word accepted", "{u_command.accept}"),
    ("u_ingest ports", "a beat accepted on cur, prv or bgi", "{u_ingest.accept} != 0"),
    ("u_ingest buffer reads", "a beat read from the picture buffers", "{u_ingest.read_q}"),
    ("u_diff_array", "a beat in the lanes or the beat sums",
     "{u_diff_array.read_valid} or {u_diff_array.lane_valid} or {u_diff_array.beat_valid_q}"),
    ("u_bg_update", "a beat pushed into or sent from the write-back FIFO",
     "{u_bg_update.lane_valid} or ({u_bg_update.bgo_valid} and {u_bg_update.bgo_ready})"),
    ("u_classifier", "a block pair classified or summed, or nodes waiting for the quadtree",
     "{u_classifier.sums_valid} or {u_classifier.sum_valid} or {u_classifier.load_pending}"),
    ("u_classifier.neighbor_store", "an access or a read in flight", "{u_classifier.neighbor_store.busy}"),
    ("u_quadtree", "walking or a record waiting", "{u_quadtree.walking} or {u_quadtree.output_valid}"),
)

SRAM_PINS = ("A_MEN", "A_WEN", "A_REN")
SRAM_INPUTS = ("A_ADDR", "A_DIN")
PLACEHOLDER = re.compile(r"\{([^}]+)\}")


def bit(value, index):
    return (value >> index) & 1


class Vcd:
    """Header of a VCD file: the width of each identifier code, the code of each signal and where the changes start."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        self.path = path
        self.width = {}
        self.paths = {}
        self.scale_ps = None
        scopes = []
        with open(path) as handle:
            header = []
            for number, line in enumerate(handle, start=1):
                header.append(line)
                if "$enddefinitions" in line:
                    self.body_line = number
                    break
            else:
                raise InputError(f"{path}: no $enddefinitions")
        words = " ".join(header).split()
        position = 0
        while position < len(words):
            word = words[position]
            if word == "$timescale":
                end = words.index("$end", position)
                self.scale_ps = timescale_ps("".join(words[position + 1:end]), path)
                position = end
            elif word == "$scope":
                scopes.append(words[position + 2])
                position += 3
            elif word == "$upscope":
                scopes.pop()
            elif word == "$var":
                end = words.index("$end", position)
                width, code, name = int(words[position + 2]), words[position + 3], words[position + 4]
                full = ".".join(scopes + [name])
                self.width[code] = width
                self.paths[full] = code
                position = end
            position += 1
        if self.scale_ps is None:
            raise InputError(f"{path}: no $timescale")


def timescale_ps(text, path):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise InputError(f"{path}: timescale '{text}' not understood")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


def normalize(value, width):
    """A value as an integer, or as a full-width string when it has unknown bits."""
    if value[0] in "bB":
        bits = value[1:]
    else:
        bits = value
    if re.fullmatch(r"[01]+", bits):
        return int(bits, 2)
    pad = bits[0] if bits[0] in "xXzZ" else "0"
    return bits.lower().rjust(width, pad.lower())


def numeric(value):
    if isinstance(value, int):
        return value
    return int(value.replace("x", "0").replace("z", "0"), 2)


class Expression:
    def __init__(self, text, scope, vcd, signals):
        self.text = text
        names = []

        def replace(match):
            path = f"{scope}.{match.group(1)}"
            if path not in vcd.paths:
                raise InputError(f"{vcd.path}: no signal {path} for '{text}'")
            names.append(signals.index_of(vcd.paths[path]))
            return f"values[{names[-1]}]"

        self.code = compile(PLACEHOLDER.sub(replace, text), text, "eval")

    def __call__(self, values):
        return bool(eval(self.code, {"bit": bit}, {"values": values}))


class Signals:
    """The identifier codes that the analysis follows, by index."""

    def __init__(self):
        self.codes = []
        self.index = {}

    def index_of(self, code):
        if code not in self.index:
            self.index[code] = len(self.codes)
            self.codes.append(code)
        return self.index[code]


def merge_loops(name):
    return LOOP_INDEX.sub(r"\1[*]", name)


def find_enable(group):
    for pattern, enable, needed in ENABLES:
        match = re.fullmatch(pattern, group)
        if match:
            enable = match.expand(enable) if enable else None
            needed = match.expand(needed) if needed else enable
            return enable, needed
    return None, None


def group_power(path, merge):
    power = collections.defaultdict(float)
    for instance, cell, _, _, _, total in read_instances(path):
        if FLOP_CELL.match(cell):
            power[register_group(instance, merge)] += total
    return power


def load_groups(path, merge):
    groups = collections.OrderedDict()
    for instance, cell, _, _, _, total in read_instances(path):
        if not FLOP_CELL.match(cell):
            continue
        name = register_group(instance, merge)
        entry = groups.setdefault(name, {"unit": unit_of(instance), "flops": 0, "power": 0.0})
        entry["flops"] += 1
        entry["power"] += total
    if not groups:
        raise InputError(f"{path}: no flops")
    return groups


def measure(vcd_path, groups, scope, clock, window_ns, merge):
    vcd = Vcd(vcd_path)
    signals = Signals()
    clock_path = f"{scope}.{clock}"
    if clock_path not in vcd.paths:
        raise InputError(f"{vcd_path}: no clock {clock_path}")
    clock_index = signals.index_of(vcd.paths[clock_path])

    # Group signals, found by name, with the generate loops merged when asked
    by_name = collections.defaultdict(list)
    for full, code in vcd.paths.items():
        if not full.startswith(scope + "."):
            continue
        name = full[len(scope) + 1:]
        by_name[merge_loops(name) if merge else name].append(code)
    missing = [name for name in groups if name not in by_name]
    if missing:
        raise InputError(f"{vcd_path}: no signal for the register groups " + ", ".join(missing[:10])
                         + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
    plans = []
    for name, entry in groups.items():
        codes = sorted(set(by_name[name]))
        enable, needed = find_enable(name)
        plans.append({
            "name": name,
            "indices": [signals.index_of(code) for code in codes],
            "width": sum(vcd.width[code] for code in codes),
            "enable": Expression(enable, scope, vcd, signals) if enable else None,
            "needed": Expression(needed, scope, vcd, signals) if needed else None,
            "loads": 0, "enabled": 0, "needed_cycles": 0, "outside": 0, "toggles": 0, "toggles_outside": 0,
        })
    busy = [(unit, text, Expression(expression, scope, vcd, signals), [0]) for unit, text, expression in BUSY]

    # SRAM macros: scopes with the enables whose parent has none
    srams = []
    for full in sorted(vcd.paths):
        if not full.endswith(".A_MEN") or not full.startswith(scope + "."):
            continue
        macro = full[:-len(".A_MEN")]
        if f"{macro.rsplit('.', 1)[0]}.A_MEN" in vcd.paths:
            continue
        pins = {}
        for pin in SRAM_PINS + SRAM_INPUTS:
            if f"{macro}.{pin}" not in vcd.paths:
                raise InputError(f"{vcd_path}: SRAM {macro} has no pin {pin}")
            pins[pin] = signals.index_of(vcd.paths[f"{macro}.{pin}"])
        srams.append({"name": macro[len(scope) + 1:], "pins": pins, "states": collections.Counter(),
                      "idle_enabled": 0, "inputs_disabled": 0, "previous": None})

    count = len(signals.codes)
    widths = [vcd.width[code] for code in signals.codes]
    exact = [normalize("x", width) for width in widths]
    values = [0] * count
    sampled = list(exact)
    watched = {code: signals.index[code] for code in signals.codes}
    group_of = collections.defaultdict(list)
    for plan in plans:
        for index in plan["indices"]:
            group_of[index].append(plan)

    start_ps = window_ns[0] * 1e3 if window_ns[0] is not None else None
    end_ps = window_ns[1] * 1e3 if window_ns[1] is not None else None
    cycles = 0
    idle = 0
    first_edge = last_edge = None
    dirty = set()
    pending = {}
    time = 0

    def close_block():
        nonlocal cycles, idle, first_edge, last_edge
        rising = clock_index in pending and numeric(exact[clock_index]) == 0 and pending[clock_index] == 1
        picoseconds = time * vcd.scale_ps
        inside = rising and (start_ps is None or picoseconds >= start_ps) and (end_ps is None or picoseconds <= end_ps)
        if inside:
            cycles += 1
            first_edge = picoseconds if first_edge is None else first_edge
            last_edge = picoseconds
            block_busy = False
            for unit, text, expression, counter in busy:
                if expression(values):
                    counter[0] += 1
                    block_busy = True
            idle += not block_busy
            for plan in plans:
                plan["enable_now"] = plan["enable"](values) if plan["enable"] else True
                plan["needed_now"] = plan["needed"](values) if plan["needed"] else True
                plan["enabled"] += plan["enable_now"]
                plan["needed_cycles"] += plan["needed_now"]
            for sram in srams:
                pins = sram["pins"]
                state = tuple(bool(values[pins[pin]]) for pin in SRAM_PINS)
                sram["states"][state] += 1
                sram["idle_enabled"] += state[0] and not block_busy
                inputs = tuple(exact[pins[pin]] for pin in SRAM_INPUTS)
                if not state[0] and sram["previous"] is not None and inputs != sram["previous"]:
                    sram["inputs_disabled"] += 1
                sram["previous"] = inputs
        for index, value in pending.items():
            exact[index] = value
            values[index] = numeric(value)
            dirty.add(index)
        pending.clear()
        if rising:
            changed = {}
            for index in dirty:
                if exact[index] == sampled[index]:
                    continue
                if inside:
                    flips = bin(numeric(exact[index]) ^ numeric(sampled[index])).count("1")
                    for plan in group_of.get(index, ()):
                        changed[plan["name"]] = changed.get(plan["name"], 0) + flips
                sampled[index] = exact[index]
            dirty.clear()
            if inside:
                for plan in plans:
                    flips = changed.get(plan["name"])
                    if flips is None:
                        continue
                    plan["loads"] += 1
                    plan["toggles"] += flips
                    if not plan["needed_now"]:
                        plan["outside"] += 1
                        plan["toggles_outside"] += flips

    with open(vcd_path) as handle:
        for number, line in enumerate(handle, start=1):
            if number <= vcd.body_line:
                continue
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                close_block()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise InputError(f"{vcd_path}:{number}: time '{line}' not understood")
                continue
            if head in "bB":
                parts = line.split()
                if len(parts) != 2:
                    raise InputError(f"{vcd_path}:{number}: value change '{line[:80]}' not understood")
                value, code = parts
            elif head in "rRsS":
                continue
            elif head in "01xXzZ":
                value, code = head, line[1:]
            else:
                raise InputError(f"{vcd_path}:{number}: value change '{line[:80]}' not understood")
            if code not in vcd.width:
                raise InputError(f"{vcd_path}:{number}: value change '{line[:80]}' names no declared signal")
            index = watched.get(code)
            if index is not None:
                pending[index] = normalize(value, widths[index])
        close_block()
    if cycles == 0:
        raise InputError(f"{vcd_path}: no rising edge of {clock_path} in the window")
    return {"cycles": cycles, "idle": idle, "first": first_edge, "last": last_edge, "plans": plans,
            "busy": busy, "srams": srams}


def percent(count, total):
    return f"{100.0 * count / total:.1f}" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="Share of clock cycles in which each register group loads a new "
                                                 "value, units are busy and SRAMs are enabled, from VCD files of "
                                                 "the RTL.")
    parser.add_argument("vcd", nargs="+", help="VCD of a workload run")
    parser.add_argument("--instances", required=True,
                        help="power/instances.tsv of a sign-off power run, whose flops give the register groups")
    parser.add_argument("--power", action="append", default=[], metavar="LABEL=FILE",
                        help="instances file of another power run, for a further power column")
    parser.add_argument("--power-label", default="power", help="name of the power column of --instances")
    parser.add_argument("--label", action="append", default=[], help="column name of each VCD")
    parser.add_argument("--scope", default="sultana_mdu_tb.dut", help="scope of the design in the VCD")
    parser.add_argument("--clock", default="clk", help="clock signal in that scope")
    parser.add_argument("--from-ns", type=float, help="start of the window")
    parser.add_argument("--to-ns", type=float, help="end of the window")
    parser.add_argument("--merge-loops", action="store_true", help="one group for all indices of a generate loop")
    parser.add_argument("--groups", type=int, default=0, help="print only the N groups of most power")
    arguments = parser.parse_args()

    labels = arguments.label or [os.path.splitext(os.path.basename(path))[0] for path in arguments.vcd]
    if len(labels) != len(arguments.vcd):
        parser.error("give --label once for each VCD")
    try:
        groups = load_groups(arguments.instances, arguments.merge_loops)
        extra = []
        for item in arguments.power:
            label, separator, path = item.partition("=")
            if not separator or not label:
                parser.error(f"--power takes LABEL=FILE, not {item}")
            extra.append((label, group_power(path, arguments.merge_loops)))
        runs = [measure(path, groups, arguments.scope, arguments.clock, (arguments.from_ns, arguments.to_ns),
                        arguments.merge_loops) for path in arguments.vcd]
    except InputError as error:
        print(f"register_activity: {error}", file=sys.stderr)
        return 1

    # WINDOW
    rows = [[label, run["cycles"], f"{run['first'] / 1e3:.1f}", f"{run['last'] / 1e3:.1f}",
             percent(run["idle"], run["cycles"])] for label, run in zip(labels, runs)]
    print_table("Window", ["run", "cycles", "first edge ns", "last edge ns", "block idle %"], rows,
                "Cycles are rising edges of the clock. The block is idle when no unit below is busy.")

    # UNITS
    header = ["unit", "busy when"] + [f"{label} %" for label in labels]
    rows = []
    for position, (unit, text, _, _) in enumerate(runs[0]["busy"]):
        rows.append([unit, text] + [percent(run["busy"][position][3][0], run["cycles"]) for run in runs])
    print_table("Share of cycles each unit is busy", header, rows)

    # REGISTER GROUPS
    names = [plan["name"] for plan in runs[0]["plans"]]
    order = sorted(range(len(names)), key=lambda position: -groups[names[position]]["power"])
    if arguments.groups:
        order = order[:arguments.groups]
    header = ["unit", "register group", "flops", f"{arguments.power_label} mW"] + [f"{label} mW" for label, _ in extra]
    header.append("enable")
    for label in labels:
        header += [f"{label} loads %", f"{label} enabled %"]
    rows = []
    for position in order:
        plan = runs[0]["plans"][position]
        entry = groups[plan["name"]]
        name = plan["name"][len(entry["unit"]) + 1:] if plan["name"].startswith(entry["unit"] + ".") else plan["name"]
        row = [entry["unit"], name, entry["flops"], f"{entry['power'] * 1e3:.3f}"]
        row += [f"{power.get(plan['name'], 0.0) * 1e3:.3f}" for _, power in extra]
        row.append(plan["enable"].text if plan["enable"] else "every cycle")
        for run in runs:
            other = run["plans"][position]
            row += [percent(other["loads"], run["cycles"]), percent(other["enabled"], run["cycles"])]
        rows.append(row)
    note = ("'loads' counts the cycles in which any bit of the group changes, 'enabled' those with the enable "
            "high, sampled before the edge. Power comes from the instances files.")
    print_table("Register group loads", header, rows, note)

    header = ["unit", "register group", "needed when"]
    for label in labels:
        header += [f"{label} needed %", f"{label} loads outside %", f"{label} bit toggles %",
                   f"{label} toggles outside %"]
    rows = []
    for position in order:
        plan = runs[0]["plans"][position]
        if plan["needed"] is None or (plan["enable"] is not None and plan["needed"].text == plan["enable"].text):
            continue
        entry = groups[plan["name"]]
        name = plan["name"][len(entry["unit"]) + 1:] if plan["name"].startswith(entry["unit"] + ".") else plan["name"]
        row = [entry["unit"], name, plan["needed"].text if plan["needed"] else "-"]
        for run in runs:
            other = run["plans"][position]
            row += [percent(other["needed_cycles"], run["cycles"]), percent(other["outside"], run["cycles"]),
                    percent(other["toggles"], run["cycles"] * other["width"]),
                    percent(other["toggles_outside"], other["toggles"])]
        rows.append(row)
    note = ("Groups that load on every edge or whose enable is not the condition of use. 'needed' is the share "
            "of cycles whose loaded value is used, 'loads outside' the share of cycles with a change while it is "
            "not, 'bit toggles' the mean toggles per flop and cycle, and 'toggles outside' the share of those "
            "toggles made while not needed.")
    print_table("Register group loads against use", header, rows, note)

    # SRAMS
    for label, run in zip(labels, runs):
        rows = []
        for sram in run["srams"]:
            states = sram["states"]
            enabled = sum(count for state, count in states.items() if state[0])
            write = sum(count for state, count in states.items() if state[0] and state[1])
            read = sum(count for state, count in states.items() if state[0] and state[2] and not state[1])
            disabled_strobe = sum(count for state, count in states.items() if not state[0] and (state[1] or state[2]))
            rows.append([sram["name"], percent(enabled, run["cycles"]), percent(write, run["cycles"]),
                         percent(read, run["cycles"]), percent(sram["idle_enabled"], run["cycles"]),
                         percent(disabled_strobe, run["cycles"]), percent(sram["inputs_disabled"], run["cycles"])])
        note = ("Per cycle before the edge: A_MEN high, a write (A_MEN and A_WEN), a read (A_MEN and A_REN without "
                "A_WEN), A_MEN high while the block is idle, A_WEN or A_REN high with A_MEN low, and A_ADDR or A_DIN "
                "changed since the cycle before while A_MEN is low.")
        print_table(f"SRAM activity, {label}",
                    ["SRAM", "enabled %", "write %", "read %", "enabled in idle %", "strobe without enable %",
                     "inputs move while disabled %"], rows, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
