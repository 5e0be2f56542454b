import sys

import pya

# Variables from klayout -rd: def_file, out, top, lefs, gds, map, lyt (space-separated lists where plural)
lefs = lefs.split()
libraries = gds.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = map
config.read_lef_with_def = False

# Macros come in as empty cells, which the kit's GDS libraries then fill, so no LEF abstract is written.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
for library in libraries:
    layout.read(library)

# LABELS
# The layer map gives no text layer for TopMetal1, so the supply pins get their labels here.
pin_layer = layout.find_layer(126, 2)
text_layer = layout.layer(126, 25)
design = layout.cell(top)
if design is None:
    print(f"GDS MERGE FAIL: no cell {top} in the DEF")
    sys.exit(1)
labelled = set()
if pin_layer is not None:
    for shape in design.shapes(pin_layer).each():
        net = shape.property(1)
        if net and net not in labelled:
            box = shape.bbox()
            design.shapes(text_layer).insert(pya.Text(str(net), pya.Trans(box.center().x, box.center().y)))
            labelled.add(net)

# CHECKS
# Every cell that the design places must have come with layout from a library.
empty = [layout.cell(index).name for index in design.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"GDS MERGE FAIL: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(design.cell_index())
layout.write(out, save)
print(f"GDS MERGE: {out}, top {top}, {len(list(design.called_cells()))} cells, supply labels {sorted(labelled)}")
