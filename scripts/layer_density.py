import argparse
import sys

import klayout.db as db

LAYERS = [("Activ", 1, 0), ("Metal1", 8, 0), ("Metal2", 10, 0), ("Metal3", 30, 0), ("Metal4", 50, 0),
          ("Metal5", 67, 0), ("TopMetal1", 126, 0), ("TopMetal2", 134, 0)]


def main():
    parser = argparse.ArgumentParser(description="Global density of each drawing layer over the die of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"layer density: no cell {arguments.top} in {arguments.gds}")
        return 1
    die = top.dbbox()
    die_area = die.width() * die.height()
    if die_area <= 0:
        print(f"layer density: {arguments.top} is empty")
        return 1

    # Layers that the GDS does not hold count as empty
    for name, layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        area = 0.0
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            region.merge()
            area = region.area() * layout.dbu ** 2
        print(f"{name}\t{100.0 * area / die_area:.1f}%", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
