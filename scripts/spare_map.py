#!/usr/bin/env python3
"""List the spare cells that a routed layout leaves free, with function, place and nearest unit."""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNIT = re.compile(r"^\\?u_([a-z_]+?)[.\\]")
SPARE = re.compile(r"^spare_c(\d+)_")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for line in components.split(";"):
        match = COMPONENT.match(line.strip("\n"))
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / scale, int(y) / scale)
    pins = collections.defaultdict(set)
    drivers = {}
    for net in nets.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", net)
        if not head:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            pins[inst].add(pin)
            if pin in ("L_LO", "L_HI"):
                drivers[head.group(1)] = inst
            pins[(inst, pin)] = head.group(1)
    return cells, pins, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--neighbours", type=int, default=20, help="registers that vote for a spare's unit")
    args = parser.parse_args()

    cells, pins, drivers = read_def(args.def_file)
    registers = [(x, y, UNIT.match(name).group(1)) for name, (master, x, y) in cells.items()
                 if "dfrbp" in master and not SPARE.match(name) and UNIT.match(name)]
    if not registers:
        sys.exit(f"{args.def_file}: no registers with a unit name")
    spares = [(name, master, x, y) for name, (master, x, y) in cells.items()
              if SPARE.match(name) and "tie" not in master]
    if not spares:
        sys.exit(f"{args.def_file}: no spare cells")

    rows = []
    for name, master, x, y in sorted(spares, key=lambda spare: (int(SPARE.match(spare[0]).group(1)), spare[0])):
        if "dfrbp" in master:
            data = pins.get((name, "D"))
            free = data in drivers
        elif "antenna" in master:
            free = pins.get((name, "A")) in drivers
        else:
            outputs = {"Y", "X"} & pins.get(name, set())
            free = not outputs
        if not free:
            continue
        nearest = sorted(registers, key=lambda register: abs(register[0] - x) + abs(register[1] - y))
        votes = collections.Counter(unit for _, _, unit in nearest[:args.neighbours])
        unit = votes.most_common(1)[0][0]
        function = re.sub(r"^sg13g2_", "", master)
        rows.append(f"{name}\t{function}\t{x:.2f}\t{y:.2f}\t{unit}")

    with open(args.output, "w") as handle:
        handle.write(f"# Free spare cells of {args.def_file}, written by scripts/spare_map.py; do not edit.\n")
        handle.write("# cell\tfunction\tx_um\ty_um\tunit\n")
        handle.write("\n".join(rows) + "\n")
    counts = collections.Counter(row.split("\t")[1] for row in rows)
    print(f"SPARE MAP: {len(rows)} free spares of {len(spares)}: " +
          ", ".join(f"{function} {count}" for function, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
