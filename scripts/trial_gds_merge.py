import sys

import pya

# Variables from klayout -rd: def_file, out, top, lefs, gds, block, block_gds, map, lyt (space-separated lists where
# plural)
lefs = lefs.split()
libraries = gds.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = map
config.read_lef_with_def = False

# Macros come in as empty cells, which the kit's libraries and the block's GDS then fill.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
for library in libraries:
    layout.read(library)

design = layout.cell(top)
if design is None:
    print(f"GDS MERGE FAIL: no cell {top} in the DEF")
    sys.exit(1)
if layout.cell(block) is None:
    print(f"GDS MERGE FAIL: the DEF places no {block}")
    sys.exit(1)
kit_cells = {layout.cell(index).name for index in design.each_child_cell()}


# BLOCK
# The block's GDS brings its own copies of the kit's cells and of the vias that its DEF made. A copy that matches
# the top's cell of that name, shape for shape and instance for instance, is replaced by it. One that differs is kept
# under the block's prefix and counted, since a merge by name would join two different layouts.
def same_layout(first, second):
    for index in layout.layer_indexes():
        if not (pya.Region(first.shapes(index)) ^ pya.Region(second.shapes(index))).is_empty():
            return False
        texts = [sorted(str(shape.text) for shape in cell.shapes(index).each(pya.Shapes.STexts)) for cell in (first, second)]
        if texts[0] != texts[1]:
            return False
    children = [sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}" for inst in cell.each_inst())
                for cell in (first, second)]
    return children[0] == children[1]


before = {cell.name for cell in layout.each_cell()}
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
layout.read(block_gds, read_options)

block_cell = layout.cell(block)
if block_cell.is_empty():
    print(f"GDS MERGE FAIL: {block_gds} has no cell {block}")
    sys.exit(1)

same = 0
clashes = []
renamed = [cell for cell in layout.each_cell() if cell.name not in before and "$" in cell.name]
# Children first, so that a parent is compared once its children point at the top's cells.
renamed.sort(key=lambda cell: -cell.hierarchy_levels())
renamed.reverse()
for cell in renamed:
    original_name = cell.name.split("$")[0]
    original = layout.cell(original_name)
    if original is not None and same_layout(original, cell):
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())
        same += 1
    else:
        cell.name = f"{block}_{original_name}"
        clashes.append(original_name)

# LABELS
# The layer map gives no text layer for the top metals, so the supply pins get their labels here.
labelled = set()
for layer in (126, 134):
    pin_layer = layout.find_layer(layer, 2)
    if pin_layer is None:
        continue
    text_layer = layout.layer(layer, 25)
    for shape in design.shapes(pin_layer).each():
        net = shape.property(1)
        if net and net not in labelled:
            box = shape.bbox()
            design.shapes(text_layer).insert(pya.Text(str(net), pya.Trans(box.center().x, box.center().y)))
            labelled.add(net)

# CHECKS
empty = [layout.cell(index).name for index in design.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"GDS MERGE FAIL: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)
if clashes:
    print(f"GDS MERGE FAIL: {len(clashes)} cells of the block differ from the top's cells of the same name, such as "
          f"{', '.join(sorted(clashes)[:5])}; kept as {block}_NAME")
    status = 1
else:
    status = 0

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(design.cell_index())
layout.write(out, save)
print(f"GDS MERGE: {out}, top {top}, {len(list(design.called_cells()))} cells, {same} of the block's cells equal to "
      f"the top's of the same name, {len(clashes)} different, supply labels {sorted(labelled)}")
sys.exit(status)
