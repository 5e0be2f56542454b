#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp\w*_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
MACRO_OUTPUT_PINS = {"A_DOUT"}
CLOCK_PORT = "clk"
CONSTANT = re.compile(r"\d+'[bB]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


# NETLIST
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token.rstrip() if token.startswith("\\") else token


def net_name(parts):
    name = "".join(parts)
    return name[1:] if name.startswith("\\") else name


def bus_nets(connection):
    """The nets of a pin connection, a concatenation of them included, most significant first."""
    if not connection.startswith("{"):
        return [connection]
    return [net.lstrip("\\") for net in connection.strip("{}").split(",")]


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, with assigns as buffers."""
    stream = list(tokens(Path(path).read_text()))
    instances = {}
    position = 0
    inside = False
    while position < len(stream):
        token = stream[position]
        if token == "module":
            inside = stream[position + 1] == top
            position = stream.index(";", position) + 1
            continue
        if not inside:
            position += 1
            continue
        if token == "endmodule":
            break
        end = stream.index(";", position)
        statement = stream[position:end]
        position = end + 1
        if statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            equals = statement.index("=")
            instances[f"assign {len(instances)}"] = ("assign", {"X": net_name(statement[1:equals]),
                                                                "A": net_name(statement[equals + 1:])})
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                close = index + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                pins[pin] = net_name(statement[index + 3:close - 1])
                index = close
            else:
                index += 1
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise NetlistError(f"module {top} not found or empty in {path}")
    return instances


# CHAINS
def driver_map(instances):
    """The driving instance and pin of every net, macro outputs included."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, connection in pins.items():
            if pin in OUTPUT_PINS:
                nets = [connection]
            elif MACRO.match(cell) and pin in MACRO_OUTPUT_PINS:
                nets = bus_nets(connection)
            else:
                continue
            for net in nets:
                if not net or CONSTANT.match(net):
                    continue
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def trace(instances, scan_flops, output_parity=None):
    """Each chain's flops from scan_in to scan_out and its inversion; output_parity, if given, takes the
    inversions from each flop's state to scan_out."""
    drivers = driver_map(instances)
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inverted = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net not in drivers:
                raise NetlistError(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
            name, pin = drivers[net]
            if name in seen:
                raise NetlistError(f"chain {chain}: loop through {name}")
            seen.add(name)
            cell, pins = instances[name]
            if name in scan_flops and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                if output_parity is not None:
                    output_parity[name] = inverted
                net = pins["SCD"]
            elif cell == "assign" or BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"]
            else:
                raise NetlistError(f"chain {chain}: {cell} {name} (pin {pin}) stands on the chain")
        flops.reverse()
        if not flops:
            raise NetlistError(f"chain {chain} holds no scan flop")
        chains.append((flops, inverted))

    owner = defaultdict(list)
    for chain, (flops, _) in enumerate(chains):
        for flop in flops:
            owner[flop].append(chain)
    shared = [flop for flop, members in owner.items() if len(members) > 1]
    if shared:
        raise NetlistError(f"{len(shared)} scan flops stand on more than one chain, {shared[0]} among them")
    missing = sorted(set(scan_flops) - set(owner))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops stand on no chain, {missing[0]} among them")
    return chains


# CAPTURE
def clock_gate(instances, drivers, flop):
    """The clock gate in front of a flop, or None where the clock comes straight from the clk port."""
    net = instances[flop][1].get("CLK")
    gate = None
    inverted = 0
    seen = set()
    while net != CLOCK_PORT:
        if net not in drivers:
            raise NetlistError(f"clock of {flop}: net {net} has no driver and is not {CLOCK_PORT}")
        name, pin = drivers[net]
        if name in seen:
            raise NetlistError(f"clock of {flop}: loop through {name}")
        seen.add(name)
        cell, pins = instances[name]
        if cell == "assign" or BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins["A"]
        elif CLOCK_GATE.match(cell) and pin == "GCLK" and gate is None:
            gate = name
            net = pins["CLK"]
        else:
            raise NetlistError(f"clock of {flop}: {cell} {name} (pin {pin}) stands on the clock path")
    if inverted:
        raise NetlistError(f"clock of {flop} is inverted")
    return gate


def macro_cones(instances, drivers):
    """A function that tells whether a net depends, through logic alone, on an SRAM output."""
    known = {}

    def depends(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in known:
                stack.pop()
                continue
            if top not in drivers:
                known[top] = False
                stack.pop()
                continue
            name, pin = drivers[top]
            cell, pins = instances[name]
            if MACRO.match(cell):
                known[top] = True
                stack.pop()
                continue
            if "SCD" in pins or CLOCK_GATE.match(cell) or pin in ("L_HI", "L_LO"):
                known[top] = False
                stack.pop()
                continue
            inputs = [value for key, value in pins.items() if key not in OUTPUT_PINS]
            pending = [value for value in inputs if value not in known]
            if pending:
                stack.extend(pending)
                continue
            known[top] = any(known[value] for value in inputs)
            stack.pop()
        return known[net]

    return depends


def capture_table(instances, chains, output_parity, source):
    """The bench's include: each scan flop's chain, position and inversions, and a task that samples its state,
    data, reset and clock enable before the capture edge."""
    drivers = driver_map(instances)
    depends = macro_cones(instances, drivers)
    table = []
    samples = []
    index = 0
    for chain, (flops, inverted) in enumerate(chains):
        for position, flop in enumerate(flops):
            pins = instances[flop][1]
            for pin in ("D", "CLK", "RESET_B"):
                if pin not in pins:
                    raise NetlistError(f"scan flop {flop} has no {pin} pin connected")
            gate = clock_gate(instances, drivers, flop)
            cone = depends(pins["D"]) or (gate is not None and depends(instances[gate][1]["GATE"]))
            output = output_parity[flop]
            table.append(f"  flop_entry({index}, {chain}, {position}, {int(inverted ^ output)}, {int(output)}, "
                         f"{int(cone)});")
            reference = f"dut.\\{flop} "
            samples.append(f"  flop_state[{index}] = {reference}.Q;")
            samples.append(f"  flop_data[{index}] = {reference}.D;")
            samples.append(f"  flop_reset_n[{index}] = {reference}.RESET_B;")
            if gate is None:
                samples.append(f"  flop_enable[{index}] = 1'b1;")
            else:
                samples.append(f"  flop_enable[{index}] = dut.\\{gate} .GATE | dut.\\{gate} .SCE;")
            index += 1
    lines = [f"// Written by scripts/scan_chains.py from {source}, for tb/scan_shift_tb.sv; not committed",
             f"localparam int SCAN_FLOPS = {index};", "",
             "// index, chain, position, inversions from scan_in and to scan_out, next state seen by an SRAM",
             "task automatic load_flop_table();", *table, "endtask", "",
             "task automatic sample_flops();", *samples, "endtask"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sultana_mdu")
    parser.add_argument("--plusargs", type=Path, help="file for the simulator's plusargs")
    parser.add_argument("--flops", type=Path, help="include file of the scan flops for the capture test")
    arguments = parser.parse_args()

    try:
        instances = read_netlist(arguments.netlist, arguments.top)
        scan_flops = {name for name, (_, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
        output_parity = {}
        chains = trace(instances, scan_flops, output_parity)
        if arguments.flops:
            arguments.flops.parent.mkdir(parents=True, exist_ok=True)
            arguments.flops.write_text(capture_table(instances, chains, output_parity, arguments.netlist))
    except (OSError, NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    print(f"{len(scan_flops)} scan flops in {len(chains)} chains")
    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}, from {flops[0]} to {flops[-1]}")
    if arguments.plusargs:
        lines = [f"+length{chain}={len(flops)}" for chain, (flops, _) in enumerate(chains)]
        lines += [f"+inverted{chain}={inverted}" for chain, (_, inverted) in enumerate(chains)]
        arguments.plusargs.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
