#!/usr/bin/env python3
# deliberate test bug: the logic cell nearest the middle of the block stands one placement site (0.48 um) further east
import argparse
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.48
SKIPPED = ("fill", "decap", "antenna")


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one standard cell of the top moved one site east.")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"no cell {arguments.top} in {arguments.gds}")
        return 1

    # CHOOSE THE CELL
    middle = top.bbox().center()
    chosen = None
    chosen_distance = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or any(word in name for word in SKIPPED) or instance.is_regular_array():
            continue
        distance = instance.bbox().center().distance(middle)
        if chosen is None or distance < chosen_distance:
            chosen = instance
            chosen_distance = distance
    if chosen is None:
        print(f"no standard cell placed in {arguments.top}")
        return 1

    # MOVE IT
    before = chosen.dtrans
    chosen.dtrans = db.DTrans(db.DVector(SITE_WIDTH_UM, 0)) * before
    layout.write(arguments.out)
    print(f"{chosen.cell.name} at ({before.disp.x:.2f}, {before.disp.y:.2f}) um moved {SITE_WIDTH_UM} um east "
          f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
