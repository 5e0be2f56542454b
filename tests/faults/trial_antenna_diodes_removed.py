#!/usr/bin/env python3
# deliberate test bug: every antenna diode instance is taken out of the top cell of the trial's GDS
import sys

import klayout.db as db


def main():
    path, top_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    diode = layout.cell("sg13g2_antennanp")
    if top is None or diode is None:
        print(f"no cell {top_name} or sg13g2_antennanp in {path}")
        return 1
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
    if not removed:
        print(f"no antenna diode stands in {top_name} of {path}")
        return 1
    layout.write(path)
    print(f"{removed} antenna diodes removed from {top_name} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
