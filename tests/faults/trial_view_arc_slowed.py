#!/usr/bin/env python3
# deliberate test bug: the Liberty view's clock-to-output arcs of the decision record are 0.2 ns slower than the block
import re
import sys
from pathlib import Path

GROUPS = ('pin("dec_valid")', 'bus("dec_data")')
ADDED_NS = 0.2


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def slowed(group):
    def shift(match):
        numbers = ",".join(f"{float(value) + ADDED_NS:.5f}" for value in match.group(1).split(","))
        return f'"{numbers}"'

    def table(match):
        return re.sub(r'"([-\d.,e]+)"', shift, match.group(0))

    return re.subn(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*\}", table, group)


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    changed = 0
    for name in GROUPS:
        start = text.find(name)
        if start < 0:
            print(f"no {name} in {path}")
            return 1
        end = group_end(text, start)
        group, count = slowed(text[start:end])
        text = text[:start] + group + text[end:]
        changed += count
    path.write_text(text)
    print(f"{changed} delay tables of the decision record {ADDED_NS} ns slower in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
