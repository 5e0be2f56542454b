include = "signoff/sultana_mdu_compact_eco.limits.toml"
design = "designs/sultana_mdu_eco.json"
patience = 3

[decks]
extra_rules = true

# The patched RTL synthesized onto the spare cells' functions, and the change made on the routed compact.
[files]
synth = "build/compact_eco/synth.v"
def = "build/compact_eco/flow/6_1_final.def"
gds = "build/compact_eco/flow/6_1_final.gds"

# FROZEN COMPACT
[frozen]
start = "build/compact/flow/6_1_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MACRO PINS
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the flow platform's Liberty of the 256x64 bank gives A_DOUT a load limit of 6.4e-14 pF, a slip of units; the kit's view and datasheet give 0.064 pF, which the SDC sets"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the spare flops join those chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at any time, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly, past the synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func", "shift"]
reason = "low in functional use; the tester raises it while rst_n is low, before the first shift, holds it high through the whole test, captures included, and lowers it again only while rst_n is low. scan_en is no crossing: it toggles at every capture and is timed as an input at the shift clock"

# FAULTS
[[fault]]
name = "compact_eco_cell_moved"
build = "python3 tests/faults/gds_cell_moved.py build/compact_eco/flow/6_1_final.gds build/compact_eco/flow/6_1_final.gds --top sultana_mdu"
command = "make compact-eco-check-xor"
says = "GDS XOR: FAIL"
needs = ["build/compact/flow/6_1_final.gds", "build/compact_eco/flow/6_1_final.gds"]

[[fault]]
name = "compact_eco_strap_moved"
build = "python3 tests/faults/strap_moved.py build/compact_eco/flow/6_1_final.def"
command = "make compact-eco-check-grid"
says = "GRID CHECK FAIL"
needs = ["build/compact/flow/6_1_final.def", "build/compact_eco/flow/6_1_final.def"]
