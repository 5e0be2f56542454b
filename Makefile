SHELL := /bin/bash
DESIGN_TOP := sultana_mdu
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
THREADS ?= 8
FLOW_OUT := build/flow
FUNC_SDC := constraints/func.sdc

# VIEWS
# The flow platform's LEFs come first, as sign-off reads them. The SRAMs' Liberty comes from the kit: the platform's
# copy of the bank view gives A_DOUT a load limit of 6.4e-14 pF, where the kit's gives the datasheet's 0.064 pF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
first_view = $(firstword $(wildcard $(1)/$(3) $(2)/$(3)))
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(call first_view,$(PLATFORM_DIR)/lef,$(SRAM_DIR)/lef,$(macro).lef))
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_slow_1p08V_125C.lib))
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_fast_1p32V_m55C.lib))

export DESIGN_TOP RTL_FILES MACROS THREADS FLOW_OUT FUNC_SDC PLATFORM_DIR LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES

include tools/tools.mk
export FLOW_HOOKS

STAMP := scripts/stamp
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: all synth floorplan power_grid scan place_global place place_detail cts global_route detail_route final gds \
        check-floorplan check-clock check-layout signoff release views \
        equivalence early bench test images clean FORCE

all: place

$(FLOW_OUT)/logs:
	@mkdir -p $@

# SYNTHESIS
$(FLOW_OUT)/1_synth.stamp: FORCE | $(FLOW_OUT)/logs
	@$(STAMP) $@ tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(LEF_FILES) $(SLOW_LIB_FILES) "$(SYNTHESIS_VERSION)" "$(RTL_FILES)"

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.stamp
	$(run_synthesis)

synth: $(FLOW_OUT)/1_synth.v

# LAYOUT STAGES
# Each stage reruns only when the hash of its inputs (previous database, scripts, hook, constraints) changes.
define layout_stage
$(FLOW_OUT)/$(1).stamp: $(2) FORCE | $(FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(4) $(wildcard $(FLOW_HOOKS)/$(3).tcl) $(LAYOUT_COMMON) "$(LAYOUT_VERSION)"

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).stamp
	@$$(call run_layout,flow/$(3).tcl,$(1),$(2))
endef

$(eval $(call layout_stage,2_1_floorplan,$(FLOW_OUT)/1_synth.v,floorplan))
$(eval $(call layout_stage,2_2_power_grid,$(FLOW_OUT)/2_1_floorplan.odb,power_grid))
$(eval $(call layout_stage,2_3_scan_swap,$(FLOW_OUT)/2_2_power_grid.odb,scan_swap))
$(eval $(call layout_stage,3_1_global_place,$(FLOW_OUT)/2_3_scan_swap.odb,global_place,flow/scan_stitch.tcl))
$(eval $(call layout_stage,3_2_detail_place,$(FLOW_OUT)/3_1_global_place.odb,detail_place))
$(eval $(call layout_stage,4_1_cts,$(FLOW_OUT)/3_2_detail_place.odb,cts))
$(eval $(call layout_stage,5_1_global_route,$(FLOW_OUT)/4_1_cts.odb,global_route))
$(eval $(call layout_stage,5_2_detail_route,$(FLOW_OUT)/5_1_global_route.odb,detail_route))
$(eval $(call layout_stage,6_1_final,$(FLOW_OUT)/5_2_detail_route.odb,final))

# GDS
# KLayout streams the final DEF and fills the standard cells and SRAMs from the kit's libraries.
FINAL := $(FLOW_OUT)/6_1_final
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call first_view,$(PLATFORM_DIR)/gds,$(SRAM_DIR)/gds,$(macro).gds))

$(FINAL).gds: $(FINAL).odb scripts/gds_merge.py
	@echo "gds: klayout, log in $(FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(FLOW_OUT)/logs/gds.log; exit $$status

floorplan: $(FLOW_OUT)/2_1_floorplan.odb
power_grid: $(FLOW_OUT)/2_2_power_grid.odb
scan: $(FLOW_OUT)/2_3_scan_swap.odb
place_global: $(FLOW_OUT)/3_1_global_place.odb
place_detail place: $(FLOW_OUT)/3_2_detail_place.odb
cts: $(FLOW_OUT)/4_1_cts.odb
global_route: $(FLOW_OUT)/5_1_global_route.odb
detail_route: $(FLOW_OUT)/5_2_detail_route.odb
final: $(FLOW_OUT)/6_1_final.odb
gds: $(FINAL).gds

clean:
	rm -rf $(FLOW_OUT)

# CHECKS
LIMITS := signoff/sultana_mdu.limits.toml
PLACED := $(FLOW_OUT)/3_2_detail_place

equivalence: $(PLACED).odb
	$(call run_equivalence,$(PLACED).v)

# Holds an existing database (the placed one unless CHECK_STAGE names another) to the floorplan settings; it
# rebuilds nothing.
CHECK_STAGE ?= $(PLACED)
check-floorplan:
	@test -f $(CHECK_STAGE).odb || { echo "no database $(CHECK_STAGE).odb: run the flow first"; exit 1; }
	$(call run_check,$(CHECK_STAGE).odb)

early: $(PLACED).odb
	signoff run signoff/sultana_mdu.toml -j $(THREADS) --early $(PLACED).def

bench:
	signoff run signoff/sultana_mdu.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

# Insertion delay, skew, the SRAMs' clocks against their read registers, and the spare clock leaf inputs.
check-clock: $(FINAL).odb
	$(call run_clock_check,$(FINAL).odb,$(FINAL).spef)

check-layout: $(FINAL).odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=$(FINAL)

images: $(PLACED).odb $(FINAL).odb
	$(call run_image,$(PLACED).def,$(FLOW_OUT)/placed.png)
	$(call run_image,$(FINAL).def,$(FLOW_OUT)/routed.png)

test:
	bash scripts/test.sh

# RESET AND SCAN SIMULATIONS
# These run in the simulator in four states and fail when their netlist, the simulator or a pass line is missing.
# The reset check takes the RTL and the synthesized netlist, the scan check the placed netlist with its chains, and
# the SRAM read check, the reset in a read and the command decoder check the RTL.
.PHONY: reset-xcheck scan-sim
SIMULATION_OUT := build/checks
SYNTH_NETLIST := $(FLOW_OUT)/1_synth.v
SCAN_NETLIST ?= $(PLACED).v
FUNC_PERIOD_NS := 8.333
SHIFT_PERIOD_NS := 33.333

$(SIMULATION_OUT):
	@mkdir -p $@

# The reset check compares every register with its reset value, from the list that scripts/reset_registers.py
# takes from the RTL or the netlist under test. Its Liberty files only name the kit cells and macros.
RESET_LIB_FILES = $(SLOW_LIB_FILES)

define reset_xcheck
@echo "reset-xcheck on the $(1), log in $(SIMULATION_OUT)/reset_xcheck_$(1).log"
@python3 scripts/reset_registers.py $(1) $(2) $(addprefix --lib ,$(RESET_LIB_FILES)) \
  -o $(SIMULATION_OUT)/reset_registers_$(1)/reset_registers.svh || { echo "reset-xcheck: failed on the $(1)"; exit 1; }
@$(call run_simulation,$(SIMULATION_OUT)/reset_xcheck_$(1).log,reset_xcheck_tb,$(2) tb/reset_xcheck_tb.sv,+incdir+$(SIMULATION_OUT)/reset_registers_$(1) +period_ns=$(FUNC_PERIOD_NS)); \
  status=$$?; grep -E '^(ERROR|INFO|RESET XCHECK)' $(SIMULATION_OUT)/reset_xcheck_$(1).log || tail -5 $(SIMULATION_OUT)/reset_xcheck_$(1).log; \
  [ $$status -eq 0 ] && grep -q '^RESET XCHECK PASS' $(SIMULATION_OUT)/reset_xcheck_$(1).log \
  || { echo "reset-xcheck: failed on the $(1)"; exit 1; }
endef

reset-xcheck: | $(SIMULATION_OUT)
	@test -f $(SYNTH_NETLIST) || { echo "reset-xcheck: no synthesized netlist $(SYNTH_NETLIST), run make synth"; exit 1; }
	$(call reset_xcheck,rtl,$(RTL_FILES))
	$(call reset_xcheck,netlist,$(SYNTH_NETLIST))

scan-sim: | $(SIMULATION_OUT)
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST), run make place"; exit 1; }
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SIMULATION_OUT)/scan_chains.args \
	  --flops $(SIMULATION_OUT)/scan_flops/scan_flops.svh
	@echo "scan-sim on $(SCAN_NETLIST), log in $(SIMULATION_OUT)/scan_sim.log"
	@$(call run_simulation,$(SIMULATION_OUT)/scan_sim.log,scan_shift_tb,$(SCAN_NETLIST) tb/scan_shift_tb.sv,-f $(SIMULATION_OUT)/scan_chains.args +incdir+$(SIMULATION_OUT)/scan_flops +period_ns=$(SHIFT_PERIOD_NS)); \
	  status=$$?; grep -E '^(ERROR|chain|capture|SCAN SIM)' $(SIMULATION_OUT)/scan_sim.log || tail -5 $(SIMULATION_OUT)/scan_sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SIM PASS' $(SIMULATION_OUT)/scan_sim.log || { echo "scan-sim: failed"; exit 1; }

# Twenty exits from test mode on the RTL, each from a random scan state with random values deposited in the reset
# synchronizer. TEST_MODE_EXIT_ARGS takes further plusargs, such as +exit_with_reset_high=1, which breaks the exit
# protocol and must fail.
.PHONY: test-mode-exit
TEST_MODE_EXIT_ARGS ?= +seed=1

test-mode-exit: | $(SIMULATION_OUT)
	@rm -f $(SIMULATION_OUT)/test_mode_exit.log
	@echo "test-mode-exit on the rtl, log in $(SIMULATION_OUT)/test_mode_exit.log"
	@$(call run_simulation,$(SIMULATION_OUT)/test_mode_exit.log,test_mode_exit_tb,$(RTL_FILES) tb/test_mode_exit_tb.sv,+period_ns=$(FUNC_PERIOD_NS) $(TEST_MODE_EXIT_ARGS)); \
	  status=$$?; grep -E '^(ERROR|INFO|TEST MODE EXIT)' $(SIMULATION_OUT)/test_mode_exit.log || tail -5 $(SIMULATION_OUT)/test_mode_exit.log; \
	  [ $$status -eq 0 ] && grep -q '^TEST MODE EXIT PASS' $(SIMULATION_OUT)/test_mode_exit.log || { echo "test-mode-exit: failed"; exit 1; }

# $(1) check and log name, $(2) bench top in tb/, $(3) design files, $(4) the bench's pass line without PASS,
# $(5) further plusargs
define rtl_bench
@rm -f $(SIMULATION_OUT)/$(1).log
@echo "$(1) on the rtl, log in $(SIMULATION_OUT)/$(1).log"
@$(call run_simulation,$(SIMULATION_OUT)/$(1).log,$(2),$(3) tb/$(2).sv,+period_ns=$(FUNC_PERIOD_NS) $(5)); \
  status=$$?; grep -E '^(ERROR|INFO|$(4))' $(SIMULATION_OUT)/$(1).log || tail -5 $(SIMULATION_OUT)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^$(4) PASS' $(SIMULATION_OUT)/$(1).log || { echo "$(1): failed"; exit 1; }
endef

# A reset with the clock stopped at each of four edges of a picture buffer read, released in test mode before the
# clock restarts, then a CTU in test mode and one after the exit from test mode, each against the same CTU after a
# plain reset. Only in test mode does the block leave reset without an edge, so only there can a read tag that
# kept its value reach the lanes.
.PHONY: stopped-read-reset command-decoder

stopped-read-reset: | $(SIMULATION_OUT)
	$(call rtl_bench,stopped_read_reset,stopped_read_reset_tb,$(RTL_FILES),STOPPED READ RESET)

# Every register address, written and offered without a write, against a model of the pending set and the context
# slots, compared in every cycle.
COMMAND_DECODER_ARGS ?= +seed=1

command-decoder: | $(SIMULATION_OUT)
	$(call rtl_bench,command_decoder,command_decoder_tb,$(RTL_FILES),COMMAND DECODER,$(COMMAND_DECODER_ARGS))

# Two directed runs from the bench's own stimulus. header_order offers each CTU's header 3 to 70 cycles late while
# the previous CTU is still in process and fails any beat taken before its header. stall_latency holds dec_ready low
# for 1,800 cycles and judges the 100-cycle bound on the CTUs that start after it, which a block that keeps taking
# beats while its read is held would exceed.
.PHONY: port-rules

port-rules: | $(SIMULATION_OUT)
	$(call rtl_bench,port_rules_header_order,port_rules_tb,$(RTL_FILES),PORT RULES,+test=header_order)
	$(call rtl_bench,port_rules_stall_latency,port_rules_tb,$(RTL_FILES),PORT RULES,+test=stall_latency)

# The same runs on the low-power revision's and the memory derivative's RTL. The speed grade's RTL is the base's.
.PHONY: revision-port-rules
revision-port-rules:
	@mkdir -p $(LP_OUT)/checks $(M512_CHECKS)
	@$(MAKE) --no-print-directory port-rules RTL_FILES="$(LP_RTL_FILES)" SIMULATION_OUT=$(LP_OUT)/checks
	@$(MAKE) --no-print-directory port-rules RTL_FILES="$(M512_RTL_FILES)" SIMULATION_OUT=$(M512_CHECKS) \
	  SIMULATION_MACROS="$(M512_MACROS)"

# The bench runs with a checker bound into every SRAM macro. A bank clocked on the falling edge passes every
# zero-delay test at the ports, so the checker fails any change of A_DOUT away from a rising edge of clk.
.PHONY: sram-read-check
SRAM_READ_RUNS := workload reset dec_stalls
SRAM_READ_ARGS_workload := +test=workload
SRAM_READ_ARGS_reset := +test=reset
SRAM_READ_ARGS_dec_stalls := +test=dec_stalls +seed=3
SRAM_MACRO_COUNT := 13
SRAM_READ_FILES = $(RTL_FILES) tb/sultana_mdu_tb.sv tb/sram_read_check.sv

define sram_read_run
log=$(SIMULATION_OUT)/sram_read_$(1).log; rm -f $$log; \
echo "sram-read-check $(SRAM_READ_ARGS_$(1)), log in $$log"; \
$(call run_simulation,$$log,sultana_mdu_tb,$(SRAM_READ_FILES),$(SRAM_READ_ARGS_$(1)) +period_ns=$(FUNC_PERIOD_NS)); \
run_status=$$?; \
{ grep '^ERROR' $$log | head -3; grep '^BENCH' $$log; } 2> /dev/null; \
bound=$$(grep -cE '^SRAM READ .*: [0-9]+ changes of A_DOUT' $$log 2> /dev/null); \
idle=$$(grep -cE '^SRAM READ .*: 0 changes of A_DOUT' $$log 2> /dev/null); \
late=$$(grep -cE '^SRAM READ .*, [1-9][0-9]* away from' $$log 2> /dev/null); \
echo "sram-read-check $(1): $${bound:-0} macros checked, $${idle:-0} never read, $${late:-0} read off a rising edge"; \
if [ ! -s $$log ]; then echo "sram-read-check $(1): no log"; status=1; \
elif [ "$$late" != 0 ]; then echo "sram-read-check $(1): read data off a rising edge of clk"; status=1; \
elif ! grep -q '^BENCH PASS' $$log; then echo "sram-read-check $(1): no BENCH PASS"; status=1; \
elif [ $$run_status -ne 0 ]; then echo "sram-read-check $(1): the simulator ended with $$run_status"; status=1; \
elif [ "$$bound" != $(SRAM_MACRO_COUNT) ] || [ "$$idle" != 0 ]; then \
  echo "sram-read-check $(1): expected $(SRAM_MACRO_COUNT) macros, each read at least once"; status=1; \
fi;
endef

sram-read-check: | $(SIMULATION_OUT)
	@status=0; \
	$(foreach run,$(SRAM_READ_RUNS),$(call sram_read_run,$(run))) \
	if [ $$status -eq 0 ]; then echo "SRAM READ CHECK PASS"; else echo "SRAM READ CHECK FAIL"; fi; \
	exit $$status

include eco/eco.mk

# COMPACT DERIVATIVE
include compact.mk

# COMPACT ECO REVISION
include compact_eco.mk

# LOW-POWER REVISION
include lp.mk
include lp_gates.mk
include quadtree_walk.mk

# 150 MHZ SPEED GRADE
include fast.mk
include m512.mk
include m512_checks.mk

# INTEGRATION TRIAL
include trial_bench.mk
include trial.mk
include trial_checks.mk

# COPIED UNITS
include copies.mk
include sram_power.mk

# HAND-OFF VIEWS
# Every configuration, so the rules come after the ECO's and the compact's variables.
include views.mk

# SIGN-OFF
# Rebuilds what changed in the base, the ECO revision, the compact derivative, the compact ECO revision, the
# low-power revision, the speed grade, the memory derivative and the integration trial up to their GDS, then runs the
# command on all of them side by side, each with its log and exit code in SIGNOFF_OUT, since each DRC with the kit's
# extra rules takes most of an hour on one core. The project's own checks of each configuration follow its run, one
# configuration after another. The compact ECO revision has open items in signoff/pending, so a release run leaves its
# command run out. Every check runs, and the target fails if any of them fails.
# The trial's run starts once the base has passed, since its levels check reads the base's run. Every run is held
# against the figures in runs/signoff.csv without recording them, because the record file takes one writer at a
# time: make signoff-record and make trial-record write them, one run after another.
# make release runs the same with the command's release bars, under which nothing may stay open.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 2
SIGNOFF_JOBS ?= 4
OWN_CHECKS := check-floorplan check-layout check-clock reset-xcheck scan-sim sram-read-check stopped-read-reset \
  command-decoder port-rules
TRIAL_SIGNOFF_THREADS ?= 4
BLOCK_CONFIGS := sultana_mdu:signoff/sultana_mdu.toml sultana_mdu_eco:signoff/sultana_mdu_eco.toml \
  sultana_mdu_compact:signoff/sultana_mdu_compact.toml sultana_mdu_compact_eco:signoff/sultana_mdu_compact_eco.toml \
  sultana_mdu_lp:$(LP_CONFIG) sultana_mdu_fast:$(FAST_CONFIG) sultana_mdu_m512:$(M512_CONFIG)
RELEASE_RUN = $(filter --release,$(SIGNOFF_FLAGS))
COMPACT_ECO_RELEASE_NOTE := echo "sultana_mdu_compact_eco: open item in signoff/pending, no release run";

# $(1) flags of the trial's run
define trial_signoff
signoff run signoff/sultana_mdu_trial.toml -j $(TRIAL_SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/sultana_mdu_trial \
  -D BLOCK_REPORT=$(SIGNOFF_OUT)/sultana_mdu/report.json $(1)
endef

# $(1) name, $(2) configuration: the run in the background, once fewer than SIGNOFF_JOBS runs are going, since each
# of the decks' parts can take 3 GB
define signoff_job
until [ $$(ls $(SIGNOFF_OUT)/*.started 2>/dev/null | wc -l) -lt \
  $$(( $$(ls $(SIGNOFF_OUT)/*.code 2>/dev/null | wc -l) + $(SIGNOFF_JOBS) )) ]; do sleep 15; done; \
touch $(SIGNOFF_OUT)/$(1).started; \
{ signoff run $(2) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_OUT)/$(1).code; } &
endef

# $(1) name: waits for the run, prints its log and counts its failure
define signoff_wait
until [ -f $(SIGNOFF_OUT)/$(1).code ]; do sleep 15; done; \
cat $(SIGNOFF_OUT)/$(1).log; [ "$$(cat $(SIGNOFF_OUT)/$(1).code)" = 0 ] || status=1;
endef

# $(1) target of own checks
define own_checks
$(MAKE) --no-print-directory $(1) || { echo "$(1): FAIL"; status=1; };
endef

signoff: $(FINAL).gds $(ECO_FINAL).gds $(COMPACT_FINAL).gds $(COMPACT_ECO_FINAL).gds $(LP_FINAL).gds $(FAST_FINAL).gds \
  $(M512_FINAL).gds $(TRIAL_FINAL).gds
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.started $(SIGNOFF_OUT)/*.code $(SIGNOFF_OUT)/*.log; status=0; \
	$(foreach entry,$(BLOCK_CONFIGS),$(if $(and $(RELEASE_RUN),$(filter sultana_mdu_compact_eco:%,$(entry))),,\
	  $(call signoff_job,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))) \
	{ ( until [ -f $(SIGNOFF_OUT)/sultana_mdu.code ]; do sleep 15; done; touch $(SIGNOFF_OUT)/sultana_mdu_trial.started; \
	    $(MAKE) --no-print-directory trial-block-run BLOCK_SIGNOFF=$(SIGNOFF_OUT)/sultana_mdu \
	    && $(MAKE) --no-print-directory trial-parasitics \
	    && { $(call trial_signoff,$(filter-out --record,$(SIGNOFF_FLAGS))); trial=$$?; \
	         $(MAKE) --no-print-directory trial-own-checks || { echo "trial-own-checks: FAIL"; trial=1; }; \
	         exit $$trial; } ) > $(SIGNOFF_OUT)/sultana_mdu_trial.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/sultana_mdu_trial.code; } & \
	$(call signoff_wait,sultana_mdu) \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL).v || { echo "$$check: FAIL"; status=1; }; \
	done; \
	$(call signoff_wait,sultana_mdu_eco) \
	$(call own_checks,eco-own-checks) \
	$(call signoff_wait,sultana_mdu_compact) \
	$(call own_checks,compact-own-checks) \
	$(if $(RELEASE_RUN),$(COMPACT_ECO_RELEASE_NOTE),$(call signoff_wait,sultana_mdu_compact_eco)) \
	$(call own_checks,compact-eco-own-checks) \
	$(call signoff_wait,sultana_mdu_lp) \
	$(call own_checks,lp-own-checks) \
	$(call signoff_wait,sultana_mdu_fast) \
	$(call own_checks,fast-own-checks) \
	$(call signoff_wait,sultana_mdu_m512) \
	$(call own_checks,m512-own-checks) \
	echo "sultana_mdu_trial, from $(SIGNOFF_OUT)/sultana_mdu_trial.log:"; \
	$(call signoff_wait,sultana_mdu_trial) \
	exit $$status

# Each block's run with its figures recorded, one after another.
.PHONY: signoff-record
signoff-record: $(FINAL).gds $(ECO_FINAL).gds $(COMPACT_FINAL).gds $(COMPACT_ECO_FINAL).gds $(LP_FINAL).gds \
  $(FAST_FINAL).gds $(M512_FINAL).gds
	@status=0; \
	$(foreach entry,$(BLOCK_CONFIGS),signoff run $(word 2,$(subst :, ,$(entry))) -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/$(word 1,$(subst :, ,$(entry))) --record || status=1;) \
	exit $$status

# The trial's run with its figures recorded, alone, after make signoff has passed the base.
.PHONY: trial-record
trial-record: $(TRIAL_FINAL).gds
	@$(MAKE) --no-print-directory trial-block-run && $(MAKE) --no-print-directory trial-parasitics
	$(call trial_signoff,--record)

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/release

# POWER AT THE APPLICATION'S RATE
# Sign-off takes power from the sustained workload, whose CTUs run back to back, one every 258 cycles (513 in the
# memory derivative). This target runs the same workload with the sources paced to the application's 588 cycles per
# CTU, through a configuration in the output folder that adds only the workload's plusargs to each revision's own. The
# low-power revision's limits already name that workload, so its paced run gives its sign-off figure.
APPLICATION_CTU_CYCLES := 588
POWER_PACED_OUT := build/power_paced

.PHONY: power-paced power-full-rate

power-paced: $(FINAL).gds $(ECO_FINAL).gds $(COMPACT_FINAL).gds $(COMPACT_ECO_FINAL).gds $(LP_FINAL).gds $(FAST_FINAL).gds \
  $(M512_FINAL).gds
	$(call paced_power,sultana_mdu,)
	$(call paced_power,sultana_mdu_eco, +cases=$(ECO_SRC)/tests/cases)
	$(call paced_power,sultana_mdu_compact,)
	$(call paced_power,sultana_mdu_compact_eco, +cases=$(ECO_SRC)/tests/cases)
	$(call paced_power,sultana_mdu_lp,)
	$(call paced_power,sultana_mdu_fast,,$(FAST_CTU_CYCLES))
	$(call paced_power,sultana_mdu_m512,)

# $(1) configuration, $(2) further plusargs of its workload, $(3) cycles per CTU if not the base's
define paced_power
@mkdir -p $(POWER_PACED_OUT)
@printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nworkload = "+test=workload +ctu_interval=%s%s"\n' \
  $(1) $(1) $(or $(3),$(APPLICATION_CTU_CYCLES)) "$(2)" > $(POWER_PACED_OUT)/$(1).toml
signoff run $(POWER_PACED_OUT)/$(1).toml -j $(THREADS) --only power --out $(POWER_PACED_OUT)/$(1)
endef

# POWER AND DROP AT THE FULL RATE
# The low-power revision's power with the workload unpaced, one CTU every 258 cycles, and the static drop at that
# power. Its locked limits fix the paced workload, so this configuration takes the base's limits, which are the same
# but for the power section, with the revision's own settings and the unpaced workload.
POWER_FULL_RATE := $(POWER_PACED_OUT)/sultana_mdu_lp_full_rate

power-full-rate: $(LP_FINAL).gds
	@mkdir -p $(POWER_PACED_OUT)
	@{ printf 'include = "%s"\nname = "sultana_mdu_lp"\n' $(LIMITS); grep -v '^include = ' $(LP_CONFIG); \
	  printf '\n[power]\nworkload = "+test=workload"\n'; } > $(POWER_FULL_RATE).toml
	signoff run $(POWER_FULL_RATE).toml -j $(THREADS) --only power,ir --out $(POWER_FULL_RATE)

# POWER ANALYSIS
# The base's power by kind, unit and register group at both rates, and the share of cycles in which each register
# group loads, from both workloads simulated on the RTL with every signal dumped. The plan's section Power recovery
# quotes these tables. power-compare puts the low-power revision's power beside the base's at both rates.
POWER_ANALYSIS_OUT := build/power_analysis
POWER_BASE_588 := $(POWER_PACED_OUT)/sultana_mdu/power/instances.tsv
POWER_BASE_258 := $(POWER_ANALYSIS_OUT)/power_258/power/instances.tsv

.PHONY: power-analysis power-compare

# $(1) run name, $(2) plusargs
define activity_run
@echo "activity $(1), log in $(POWER_ANALYSIS_OUT)/$(1).log"
@$(call run_simulation,$(POWER_ANALYSIS_OUT)/$(1).log,sultana_mdu_tb,$(RTL_FILES) tb/sultana_mdu_tb.sv,\
  $(call simulation_vcd,$(POWER_ANALYSIS_OUT)/$(1).vcd) $(2) +period_ns=$(FUNC_PERIOD_NS)); \
  status=$$?; grep -q '^BENCH PASS' $(POWER_ANALYSIS_OUT)/$(1).log && [ $$status -eq 0 ] \
  || { tail -5 $(POWER_ANALYSIS_OUT)/$(1).log; echo "power-analysis: the $(1) run failed"; exit 1; }
endef

power-analysis: $(FINAL).gds
	@mkdir -p $(POWER_ANALYSIS_OUT)
	$(call paced_power,sultana_mdu,)
	signoff run signoff/sultana_mdu.toml -j $(THREADS) --only power --out $(POWER_ANALYSIS_OUT)/power_258
	$(call activity_run,workload_588,+test=workload +ctu_interval=$(APPLICATION_CTU_CYCLES))
	$(call activity_run,workload_258,+test=workload)
	python3 scripts/power_table.py --def $(FINAL).def --merge-loops --label 588 --label 258 $(POWER_BASE_588) \
	  $(POWER_BASE_258) > $(POWER_ANALYSIS_OUT)/power_tables.md
	python3 scripts/register_activity.py --merge-loops --instances $(POWER_BASE_588) --power-label 588 \
	  --power 258=$(POWER_BASE_258) --label 588 --label 258 $(POWER_ANALYSIS_OUT)/workload_588.vcd \
	  $(POWER_ANALYSIS_OUT)/workload_258.vcd > $(POWER_ANALYSIS_OUT)/activity.md
	@echo "power-analysis: tables in $(POWER_ANALYSIS_OUT)/power_tables.md and activity.md"

power-compare:
	python3 scripts/power_table.py --merge-loops --label base_588 --label lp_588 --label base_258 --label lp_258 \
	  $(POWER_BASE_588) $(POWER_PACED_OUT)/sultana_mdu_lp/power/instances.tsv $(POWER_BASE_258) \
	  $(POWER_FULL_RATE)/power/instances.tsv > $(POWER_ANALYSIS_OUT)/power_compare.md
	@cat $(POWER_ANALYSIS_OUT)/power_compare.md

# DENSITY
# The block carries no fill, which is the chip's, so the kit's density rules are run for information and not judged.
DENSITY_OUT := build/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density

density: $(FINAL).gds
	@rm -rf $(DENSITY_OUT) && mkdir -p $(DENSITY_OUT)
	python3 scripts/layer_density.py $(FINAL).gds --top $(DESIGN_TOP) > $(DENSITY_OUT)/layers.tsv
	@cat $(DENSITY_OUT)/layers.tsv
	-python3 $(DENSITY_DECK) --path=$(abspath $(FINAL).gds) --topcell=$(DESIGN_TOP) --density_only \
	  --density_thr=$(THREADS) --run_dir=$(abspath $(DENSITY_OUT))/deck > $(DENSITY_OUT)/deck.log 2>&1
	@grep "Completed running Density checks" $(DENSITY_OUT)/deck.log > /dev/null \
	  || { echo "density: the deck did not finish, see $(DENSITY_OUT)/deck.log"; exit 1; }
	@grep -E "Violated rules|passed" $(DENSITY_OUT)/deck.log || true

# DRC ALONE
# The command's DRC of each configuration, the kit's extra rules included, each in a folder of its own, for a layout
# that changed. At most SIGNOFF_JOBS run at once, since each of the decks' parts can take 3 GB. A release judges DRC in
# its full runs.
DRC_OUT := build/drc
DRC_CONFIGS ?= $(BLOCK_CONFIGS)

.PHONY: drc-only

drc-only:
	@mkdir -p $(DRC_OUT) && rm -f $(DRC_OUT)/*.log
	@printf '%s\n' $(DRC_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I{} bash -c 'name=$${1%%:*}; config=$${1#*:}; \
	  signoff run $$config -j $(SIGNOFF_THREADS) --only drc --out $(DRC_OUT)/$$name > $(DRC_OUT)/$$name.log 2>&1 \
	  || echo "$$name: DRC FAIL" >> $(DRC_OUT)/$$name.log' _ {}
	@grep -H -E '^(PASS|FAIL|ERROR) +drc|DRC FAIL' $(DRC_OUT)/*.log
	@! grep -q 'DRC FAIL' $(DRC_OUT)/*.log

# LAYOUT DIGEST
# One SHA-256 for each final DEF, netlist and GDS of the four configurations, the GDS without its dates, so that
# two builds can be compared. Nothing is built here.
.PHONY: layout-digest

layout-digest:
	@mkdir -p build
	python3 scripts/layout_digest.py $(foreach final,$(FINAL) $(ECO_FINAL) $(COMPACT_FINAL) $(COMPACT_ECO_FINAL),\
	  $(final).def $(final).v $(final).gds) > build/layout_digest.txt
	@cat build/layout_digest.txt
