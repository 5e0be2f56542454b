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
def trace(instances, scan_flops):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)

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


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sultana_mdu")
    parser.add_argument("--plusargs", type=Path, help="file for the simulator's plusargs")
    arguments = parser.parse_args()

    try:
        instances = read_netlist(arguments.netlist, arguments.top)
        scan_flops = {name for name, (_, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
        chains = trace(instances, scan_flops)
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
