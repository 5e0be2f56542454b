#!/usr/bin/env python3
# deliberate test bug: every net of the prv stage's ready tree carries thirty times its extracted capacitance
import re
import sys
from pathlib import Path

PATTERN = re.compile(r"^ready_tree_prv_ready_")
FACTOR = 30.0


def main():
    path = Path(sys.argv[1])
    lines = path.read_text().split("\n")
    names = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names["*" + match.group(1)] = match.group(2)
    loaded = 0
    in_net = False
    in_cap = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            fields = line.split()
            in_net = bool(PATTERN.match(names.get(fields[1], fields[1])))
            if in_net:
                lines[index] = f"*D_NET {fields[1]} {float(fields[2]) * FACTOR:g}"
                loaded += 1
            in_cap = False
        elif line.startswith("*CAP"):
            in_cap = in_net
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap:
            fields = line.split()
            if len(fields) == 3:
                lines[index] = f"{fields[0]} {fields[1]} {float(fields[2]) * FACTOR:g}"
            elif len(fields) == 4:
                lines[index] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * FACTOR:g}"
    if not loaded:
        print(f"no net of the prv ready tree in {path}")
        return 1
    path.write_text("\n".join(lines))
    print(f"{loaded} nets of the prv ready tree loaded {FACTOR:g} times in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
