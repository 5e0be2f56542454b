include = "signoff/sultana_mdu_eco.limits.toml"
design = "designs/sultana_mdu_eco.json"
patience = 3

[decks]
extra_rules = true

[files]
synth = "build/eco/synth.v"
def = "build/eco/flow/6_1_final.def"
gds = "build/eco/flow/6_1_final.gds"

# FROZEN BASE
[frozen]
start = "build/flow/6_1_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]
except = [
  "u_command.t_eco*",
  "u_quadtree.walk_t_eco*",
  "u_classifier.sum_foreground*",
  "u_classifier.foreground_count*",
  "u_quadtree.walk_mostly_foreground*",
  # REMOVED AND MOVED BASE CELLS (written by eco/frozen_except.py)
  "_30887_",
  "_30947_",
  "_30957_",
  "_30982_",
  "_31083_",
  "_31094_",
  "_31286_",
  "_31288_",
  "_31292_",
  "_31293_",
  "_31330_",
  "_31407_",
  "_32035_",
  "_32036_",
  "_32625_",
  "_32626_",
  "_32628_",
  "_32659_",
  "_32660_",
  "_32661_",
  "_32662_",
  "_32664_",
  "_32665_",
  "_32675_",
  "_32676_",
  "_32713_",
  "_32714_",
  "_32736_",
  "_32743_",
  "_32744_",
  "_32745_",
  "_32746_",
  "_32747_",
  "_32748_",
  "_32749_",
  "_32750_",
  "_32761_",
  "_32762_",
  "_32765_",
  "_32768_",
  "_32769_",
  "_32770_",
  "_32771_",
  "_32772_",
  "_35907_",
  "_45693_",
  "_45694_",
  "_45695_",
  "rebuffer1060",
  "rebuffer1083",
  "rebuffer1393",
  "rebuffer1917",
  "rebuffer1919",
  "rebuffer3838",
  "rebuffer8246",
  "u_quadtree.position[2]$_DFFE_PP0P_",
  "u_quadtree.skid_record[38]$_DFFE_PP0P_",
]
reason = "the ECO adds the T_ECO registers, the foreground count and the mostly foreground flag on spare inputs of existing clock leaves; it removes the base gates of the replaced cones that nothing reads any more, and its repair resizes a few base cells, which legalization then moves while every other base cell is locked"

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
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the ECO's flops join those chains"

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
