import sys

import klayout.db as db
import klayout.lay as lay

# Usage: gds_window_image.py GDS TOP X1 Y1 X2 Y2 OUT.png [LAYER/DATATYPE ...]
gds, top, x1, y1, x2, y2, out = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7]), sys.argv[7]
layers = sys.argv[8:] or ["30/0", "49/0", "50/0", "66/0", "67/0"]

# LAYERS
# Metal3, Via3, Metal4, Via4 and Metal5 by default, each in its own colour, cuts filled.
colours = [0x3070ff, 0x202020, 0xe03030, 0x000000, 0x30a030, 0xa050c0, 0xc08020]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for index, spec in enumerate(layers):
    layer, datatype = map(int, spec.split("/"))
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colours[index % len(colours)]
    props.frame_color = colours[index % len(colours)]
    props.dither_pattern = 0 if layer in (49, 66) else 2 + index
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.select_cell(view.active_cellview().layout().cell(top).cell_index(), 0)
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(out, 900, int(900 * (y2 - y1) / (x2 - x1)))
print(f"GDS WINDOW IMAGE {out}: {gds} ({x1}, {y1}) to ({x2}, {y2}), layers {' '.join(layers)}")
