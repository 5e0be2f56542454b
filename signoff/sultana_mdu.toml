include = "signoff/sultana_mdu.limits.toml"
design = "design.json"
patience = 3

[decks]
extra_rules = true

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_1_final.def"
gds = "build/flow/6_1_final.gds"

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
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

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
patch = "tests/faults/east_channel_order.patch"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/flow/3_2_detail_place.odb"]

[[fault]]
patch = "tests/faults/ready_not_reset.patch"
command = "make reset-xcheck"
says = "RESET XCHECK FAIL"
needs = ["build/flow/1_synth.v"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/flow/3_2_detail_place.v"
command = "make scan-sim"
says = "SCAN SIM FAIL"
needs = ["build/flow/3_2_detail_place.v"]

[[fault]]
patch = "tests/faults/bank_clock_inverted.patch"
command = "make sram-read-check"
says = "SRAM READ CHECK FAIL"

[[fault]]
patch = "tests/faults/t_static0_write_inverted.patch"
command = "make command-decoder"
says = "COMMAND DECODER FAIL"

[[fault]]
patch = "tests/faults/stall_ignores_holds.patch"
command = "make port-rules"
says = "PORT RULES FAIL"

[[fault]]
patch = "tests/faults/cur_port_slot_advances.patch"
command = "make port-rules"
says = "PORT RULES FAIL"

[[fault]]
patch = "tests/faults/scan_order_swapped.patch"
command = "make scan-sim SCAN_NETLIST=build/flow/6_1_final.v"
says = "SCAN SIM FAIL"
needs = ["build/flow/6_1_final.v"]
