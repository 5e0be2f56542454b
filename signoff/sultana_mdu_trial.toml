include = "signoff/sultana_mdu_trial.limits.toml"
design = "designs/sultana_mdu_trial.json"
patience = 3

# The block's Liberty of the func mode times both modes, because a mode's vars don't reach a macro's lib path. Its
# shift views, which hold the arcs from scan_en, are read by a run with -D BLOCK_SLOW=... (and TYPICAL, FAST) naming
# sultana_mdu_shift_*.lib, which judges mode shift alone.
[vars]
# The block's passing sign-off run, which the levels check reads: make release names its own.
BLOCK_REPORT = "build/signoff/sultana_mdu/report.json"
# The top's flow folder and the block's abstract and GDS, which a probe with another revision's abstract replaces.
TRIAL_FLOW = "build/trial/flow"
BLOCK_LEF = "build/views/sultana_mdu/sultana_mdu.lef"
BLOCK_GDS = "build/flow/6_1_final.gds"
BLOCK_SLOW = "build/views/sultana_mdu/sultana_mdu_slow.lib"
BLOCK_TYPICAL = "build/views/sultana_mdu/sultana_mdu_typ.lib"
BLOCK_FAST = "build/views/sultana_mdu/sultana_mdu_fast.lib"

[files]
synth = "$TRIAL_FLOW/1_synth.v"
def = "$TRIAL_FLOW/6_1_final.def"
gds = "$TRIAL_FLOW/6_1_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trial_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trial_shift.sdc"]

# MACROS
# The block is the release's layout, with its hand-off abstract and Liberty. Its SRAMs are macros at both levels.
[[macro]]
name = "sultana_mdu"
lef = "$BLOCK_LEF"
gds = "$BLOCK_GDS"
lib = { slow = "$BLOCK_SLOW", typical = "$BLOCK_TYPICAL", fast = "$BLOCK_FAST" }
report = "$BLOCK_REPORT"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into two chains, one a strip, after global placement; the RTL ties these scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_mdu"]
modes = ["func"]
reason = "the block takes the raw reset at its pin and releases it through its own two-stage synchronizer, which the block's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at any time, released through each neighbor's two-stage reset synchronizer and the block's own"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly, past the synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func", "shift"]
reason = "low in functional use; the tester raises it while rst_n is low, before the first shift, holds it high through the whole test, captures included, and lowers it again only while rst_n is low. scan_en is no crossing: it toggles at every capture and is timed as an input at the shift clock"

# FAULTS
# The trial's own checks, each seen to fail once on a planted fault.
[[fault]]
patch = "tests/faults/trial_stage_drops_stalled_beat.patch"
fails = "bench"

[[fault]]
name = "trial_view_arc_slowed"
build = "python3 tests/faults/trial_view_arc_slowed.py build/views/sultana_mdu/sultana_mdu_slow.lib"
command = "make trial-flat-timing"
says = "TRIAL FLAT TIMING FAIL"
needs = ["build/trial/flow/6_1_final.v", "build/trial/parasitics/sultana_mdu_trial_slow.spef", "build/trial/parasitics/sultana_mdu_trial_fast.spef", "build/views/sultana_mdu/sultana_mdu_slow.spef", "build/views/sultana_mdu/sultana_mdu_fast.spef", "build/views/sultana_mdu/sultana_mdu.v", "build/views/sultana_mdu/sultana_mdu_slow.lib", "build/views/sultana_mdu/sultana_mdu_fast.lib", "build/views/sultana_mdu/sultana_mdu_shift_slow.lib", "build/views/sultana_mdu/sultana_mdu_shift_fast.lib"]

[[fault]]
name = "trial_neighbor_clock_late"
build = "python3 tests/faults/trial_neighbor_clock_late.py build/trial/flow/6_1_final.v"
command = "make trial-check-clock"
says = "TRIAL CLOCK CHECK FAIL"
needs = ["build/trial/flow/6_1_final.v", "build/trial/parasitics/sultana_mdu_trial_slow.spef", "build/trial/parasitics/sultana_mdu_trial_fast.spef", "build/views/sultana_mdu/sultana_mdu_slow.spef", "build/views/sultana_mdu/sultana_mdu_fast.spef", "build/views/sultana_mdu/sultana_mdu.v"]

[[fault]]
name = "trial_topvia2_removed"
build = "python3 tests/faults/trial_topvia2_removed.py build/trial/flow/6_1_final.def"
command = "make trial-block-drop"
says = "TRIAL BLOCK DROP FAIL"
needs = ["build/trial/flow/6_1_final.def", "build/flow/6_1_final.def", "build/trial/block_run/instances.tsv"]

[[fault]]
name = "trial_wire_cut"
build = "python3 tests/faults/trial_wire_cut.py build/trial/flow/6_1_final.def u_mdu"
command = "make trial-pin-access"
says = "TRIAL PIN ACCESS FAIL"
needs = ["build/trial/flow/6_1_final.def", "build/trial/flow/5_2_detail_route.drc.rpt"]

[[fault]]
name = "trial_ready_tree_loaded"
build = "python3 tests/faults/trial_ready_tree_loaded.py build/trial/parasitics/sultana_mdu_trial_slow.spef"
command = "make trial-budgets"
says = "TRIAL BUDGETS FAIL"
needs = ["build/trial/flow/6_1_final.v", "build/trial/parasitics/sultana_mdu_trial_slow.spef", "build/views/sultana_mdu/sultana_mdu_slow.lib"]
