# LOW-POWER REVISION
# The revision's RTL, in rtl/lp/ beside the base modules that it shares, is synthesized into a folder of its own. Its
# layout runs the base's stage scripts through flow/lp_stage.tcl, which lays the revision's settings over the base's,
# so that no base stage depends on a file of the revision.
LP_OUT := build/lp
LP_DESIGN := designs/sultana_mdu_lp.json
LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_SYNTH := $(LP_OUT)/1_synth.v
LP_FLOW_OUT := $(LP_OUT)/flow
LP_LIMITS := signoff/sultana_mdu_lp.limits.toml
LP_CONFIG := signoff/sultana_mdu_lp.toml
LP_SETTINGS := flow/lp.tcl flow/lp_stage.tcl
LP_ENTRY := flow/lp_stage.tcl
LP_PLACED := $(LP_FLOW_OUT)/3_2_detail_place
LP_FINAL := $(LP_FLOW_OUT)/6_1_final

include tools/lp.mk

.PHONY: lp lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-final lp-gds lp-images lp-bench lp-mutants \
        lp-early lp-equivalence

# SYNTHESIS
$(LP_OUT)/1_synth.stamp: FORCE
	@mkdir -p $(LP_OUT)/logs
	@$(STAMP) $@ tools/synth.tcl $(LP_DESIGN) $(LP_RTL_FILES) $(FUNC_SDC) $(LEF_FILES) $(SLOW_LIB_FILES) \
	  "$(SYNTHESIS_VERSION)" "$(LP_RTL_FILES)"

$(LP_SYNTH): $(LP_OUT)/1_synth.stamp
	$(run_lp_synthesis)

lp-synth: $(LP_SYNTH)

# LAYOUT STAGES
# $(1) stage, $(2) input, $(3) script in flow/, $(4) further inputs, $(5) hook if not the script's
$(LP_FLOW_OUT)/logs:
	@mkdir -p $@

define lp_stage
$(LP_FLOW_OUT)/$(1).stamp: $(2) FORCE | $(LP_FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(4) $(wildcard $(FLOW_HOOKS)/$(or $(5),$(3)).tcl) $(LAYOUT_COMMON) $(LP_SETTINGS) "$(LAYOUT_VERSION)"

$(LP_FLOW_OUT)/$(1).odb: $(LP_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(LP_ENTRY),$(1),$(2),$(LP_FLOW_OUT),FLOW_SCRIPT=flow/$(3).tcl)
endef

$(eval $(call lp_stage,2_1_floorplan,$(LP_SYNTH),floorplan))
$(eval $(call lp_stage,2_2_power_grid,$(LP_FLOW_OUT)/2_1_floorplan.odb,power_grid))
$(eval $(call lp_stage,2_3_scan_swap,$(LP_FLOW_OUT)/2_2_power_grid.odb,scan_swap))
$(eval $(call lp_stage,3_1_global_place,$(LP_FLOW_OUT)/2_3_scan_swap.odb,global_place,flow/scan_stitch.tcl))
$(eval $(call lp_stage,3_2_detail_place,$(LP_FLOW_OUT)/3_1_global_place.odb,detail_place))
$(eval $(call lp_stage,4_1_cts,$(LP_FLOW_OUT)/3_2_detail_place.odb,lp_cts,,cts))
$(eval $(call lp_stage,5_1_global_route,$(LP_FLOW_OUT)/4_1_cts.odb,global_route))
$(eval $(call lp_stage,5_2_detail_route,$(LP_FLOW_OUT)/5_1_global_route.odb,detail_route))
$(eval $(call lp_stage,6_1_final,$(LP_FLOW_OUT)/5_2_detail_route.odb,final))

lp-floorplan: $(LP_FLOW_OUT)/2_2_power_grid.odb
lp-place: $(LP_PLACED).odb
lp-cts: $(LP_FLOW_OUT)/4_1_cts.odb
lp-global-route: $(LP_FLOW_OUT)/5_1_global_route.odb
lp-final: $(LP_FINAL).odb

# GDS
$(LP_FINAL).gds: $(LP_FINAL).odb scripts/gds_merge.py
	@echo "lp gds: klayout, log in $(LP_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(LP_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(LP_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(LP_FLOW_OUT)/logs/gds.log; exit $$status

lp-gds lp: $(LP_FINAL).gds

lp-images: $(LP_PLACED).odb
	$(call run_image,$(LP_PLACED).def,$(LP_FLOW_OUT)/placed.png)
	$(if $(wildcard $(LP_FINAL).def),$(call run_image,$(LP_FINAL).def,$(LP_FLOW_OUT)/routed.png))

# FUNCTION AND EARLY CHECKS
# The bench runs on the revision's RTL; coverage and mutants take longer and run apart.
LP_BENCH_CHECKS ?= lock,design,bench
LP_MUTANT_CHECKS ?= coverage,mutants

lp-bench:
	signoff run $(LP_CONFIG) -j $(THREADS) --only $(LP_BENCH_CHECKS) --out $(LP_OUT)/signoff_fn

lp-mutants:
	signoff run $(LP_CONFIG) -j $(THREADS) --only $(LP_MUTANT_CHECKS) --out $(LP_OUT)/signoff_mutants

lp-early: $(LP_PLACED).odb
	signoff run $(LP_CONFIG) -j $(THREADS) --early $(LP_PLACED).def --out $(LP_OUT)/signoff_early

# EQUIVALENCE
# The placed netlist against the revision's RTL, with its own synthesis's stages as hints.
lp-equivalence: private FLOW_OUT := $(LP_OUT)
lp-equivalence: private RTL_FILES := $(LP_RTL_FILES)
lp-equivalence: $(LP_PLACED).odb
	$(call run_equivalence,$(LP_PLACED).v)

# OWN CHECKS OF THE LOW-POWER REVISION
# Each check rebuilds nothing and logs under build/lp/checks. lp-own-checks brings the layout up to date first, runs
# every check and fails if any of them fails.
LP_CHECKS := $(LP_OUT)/checks
LP_OWN_CHECKS := lp-check-floorplan lp-check-outline lp-check-layout lp-check-clock lp-reset-xcheck lp-scan-sim \
  lp-sram-read-check lp-gate-check quadtree-walk

.PHONY: lp-own-checks lp-port-clock port-clock $(LP_OWN_CHECKS)

$(LP_CHECKS)/logs:
	@mkdir -p $@

lp-own-checks: $(LP_FINAL).gds
	@status=0; \
	for check in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# FLOORPLAN, LAYOUT AND CLOCK
lp-check-floorplan lp-check-layout lp-check-clock: private FLOW_OUT := $(LP_CHECKS)
lp-check-floorplan lp-check-layout: private LIMITS := $(LP_LIMITS)

lp-check-floorplan: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(LP_PLACED).odb,lp-place)
	$(call run_check,$(LP_PLACED).odb,$(LP_ENTRY))

lp-check-layout: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(LP_FINAL).odb,lp-final)
	$(call run_check,$(LP_FINAL).odb,$(LP_ENTRY))

lp-check-clock: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(LP_FINAL).odb,lp-final)
	$(call need_file,$@,$(LP_FINAL).spef,lp-final)
	$(call run_clock_check,$(LP_FINAL).odb,$(LP_FINAL).spef,$(LP_ENTRY))
	@$(MAKE) --no-print-directory lp-port-clock

# OUTLINE
# Die, rows, tracks, pins, macros and the whole supply grid of the revision's power grid stage against the base's.
LP_OUTLINE_DEF ?= $(LP_FLOW_OUT)/2_2_power_grid.def

lp-check-outline: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(FLOW_OUT)/2_2_power_grid.def,power_grid)
	$(call need_file,$@,$(LP_OUTLINE_DEF),lp-floorplan)
	@echo "lp-check-outline: $(FLOW_OUT)/2_2_power_grid.def against $(LP_OUTLINE_DEF), log in $(LP_CHECKS)/check_outline.log"
	@python3 scripts/compare_outline.py $(FLOW_OUT)/2_2_power_grid.def $(LP_OUTLINE_DEF) 2>&1 \
	  | tee $(LP_CHECKS)/check_outline.log; exit $${PIPESTATUS[0]}

# PORT REGISTER CLOCKS
# Insertion delay and skew at the registers behind each port group, and each clock gate's distance to its flops,
# from a routed database and its parasitics. The base's figures come from the same script, for comparison. A database
# without parasitics, such as the placed one (PORT_CLOCK_DB, LP_PORT_CLOCK_DB), is read with estimates, and
# PORT_OFFSET_LIMIT tightens the bound on a register's offset from the mean arrival. With a bound of 0.01 ns, or on
# the revision's placed database, whose gates stand where the placer left them, the check must fail.
PORT_CLOCK_DB ?= $(FINAL)
LP_PORT_CLOCK_DB ?= $(LP_FINAL)

port-clock: | $(FLOW_OUT)/logs
	$(call need_file,$@,$(PORT_CLOCK_DB).odb,final)
	$(call run_port_clock_report,$(PORT_CLOCK_DB).odb,$(wildcard $(PORT_CLOCK_DB).spef),$(FLOW_OUT)/logs/port_clock.log)

lp-port-clock: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(LP_PORT_CLOCK_DB).odb,lp-final)
	$(call run_port_clock_report,$(LP_PORT_CLOCK_DB).odb,$(wildcard $(LP_PORT_CLOCK_DB).spef),$(LP_CHECKS)/port_clock.log,$(LP_ENTRY))

# RESET, SCAN AND SRAM READ
# The reset check runs on the revision's RTL and synthesized netlist, the scan shift on its routed netlist with the
# gates' test enables, and the SRAM read checker on its RTL.
lp-reset-xcheck: private SIMULATION_OUT := $(LP_CHECKS)
lp-reset-xcheck: | $(LP_CHECKS)/logs
	$(call need_file,$@,$(LP_SYNTH),lp-synth)
	$(call reset_xcheck,rtl,$(LP_RTL_FILES))
	$(call reset_xcheck,netlist,$(LP_SYNTH))

LP_SCAN_NETLIST ?= $(LP_FINAL).v

lp-scan-sim:
	$(call need_file,$@,$(LP_SCAN_NETLIST),lp-final)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_SCAN_NETLIST) SIMULATION_OUT=$(LP_CHECKS)

lp-sram-read-check:
	@$(MAKE) --no-print-directory sram-read-check SIMULATION_OUT=$(LP_CHECKS) \
	  SRAM_READ_FILES="$(LP_RTL_FILES) tb/sultana_mdu_tb.sv tb/sram_read_check.sv"

# POWER
# The revision's power at the application's rate as make power-paced runs it, which is also its sign-off figure; the
# full rate is make power-full-rate.
.PHONY: lp-power-paced lp-layout-digest

lp-power-paced: $(LP_FINAL).gds
	$(call paced_power,sultana_mdu_lp,)

# LAYOUT DIGEST
# The revision's own, apart from the four earlier configurations' in make layout-digest.
lp-layout-digest:
	python3 scripts/layout_digest.py $(LP_FINAL).def $(LP_FINAL).v $(LP_FINAL).gds > $(LP_OUT)/layout_digest.txt
	@cat $(LP_OUT)/layout_digest.txt
