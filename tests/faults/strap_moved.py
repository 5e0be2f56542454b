#!/usr/bin/env python3
# deliberate test bug: one Metal5 supply strap of the DEF stands one row higher than the grid's pitch puts it
import re
import sys
from pathlib import Path

ROW_DBU = 3780


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    strap = re.compile(r"(Metal5 1400 \+ SHAPE STRIPE \( -?\d+ )(\d+)( \) \( -?\d+ )(\d+)( \))")
    match = strap.search(text, start, end)
    if match is None:
        print(f"no Metal5 strap in the special nets of {path}")
        return 1
    y = int(match.group(2))
    moved = f"{match.group(1)}{y + ROW_DBU}{match.group(3)}{y + ROW_DBU}{match.group(5)}"
    path.write_text(text[:match.start()] + moved + text[match.end():])
    print(f"Metal5 strap at y {y / 1000:.2f} um moved one row up in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
