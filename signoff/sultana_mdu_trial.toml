include = "signoff/sultana_mdu_trial.limits.toml"
design = "designs/sultana_mdu_trial.json"
patience = 3

[decks]
extra_rules = false

[files]
synth = "build/trial/flow/1_synth.v"
def = "build/trial/flow/6_1_final.def"
gds = "build/trial/flow/6_1_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trial_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trial_shift.sdc"]

# MACROS
# The block is the release's layout, with its hand-off abstract and Liberty.
[[macro]]
name = "sultana_mdu"
lef = "build/views/sultana_mdu/sultana_mdu.lef"
gds = "build/flow/6_1_final.gds"
lib = { slow = "build/views/sultana_mdu/sultana_mdu_slow.lib", typical = "build/views/sultana_mdu/sultana_mdu_typ.lib", fast = "build/views/sultana_mdu/sultana_mdu_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
