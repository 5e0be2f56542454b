# 150 MHZ SPEED GRADE
# The speed grade's RTL, in rtl/fast/ beside the base modules that it shares, is synthesized at 6.667 ns into a folder
# of its own. Its layout runs the base's stage scripts through flow/fast_stage.tcl, which lays the grade's settings
# over the base's, with the grade's functional constraints in place of the base's.
FAST_OUT := build/fast
FAST_DESIGN := designs/sultana_mdu_fast.json
FAST_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
FAST_SDC := constraints/fast_func.sdc
FAST_SYNTH := $(FAST_OUT)/1_synth.v
FAST_FLOW_OUT := $(FAST_OUT)/flow
FAST_LIMITS := signoff/sultana_mdu_fast.limits.toml
FAST_CONFIG := signoff/sultana_mdu_fast.toml
FAST_SETTINGS := flow/fast.tcl flow/fast_stage.tcl $(FAST_SDC)
FAST_ENTRY := flow/fast_stage.tcl
FAST_PLACED := $(FAST_FLOW_OUT)/3_2_detail_place
FAST_FINAL := $(FAST_FLOW_OUT)/6_1_final

include tools/fast.mk

.PHONY: fast fast-synth fast-floorplan fast-place fast-cts fast-global-route fast-final fast-gds fast-images \
        fast-bench fast-mutants fast-early fast-equivalence

# SYNTHESIS
$(FAST_OUT)/1_synth.stamp: FORCE
	@mkdir -p $(FAST_OUT)/logs
	@$(STAMP) $@ tools/synth.tcl $(FAST_DESIGN) $(FAST_RTL_FILES) $(FUNC_SDC) $(FAST_SDC) $(LEF_FILES) $(SLOW_LIB_FILES) \
	  "$(SYNTHESIS_VERSION)" "$(FAST_RTL_FILES)" "$(FAST_SYNTH_SETTINGS)"

$(FAST_SYNTH): $(FAST_OUT)/1_synth.stamp
	$(run_fast_synthesis)

fast-synth: $(FAST_SYNTH)

# LAYOUT STAGES
# $(1) stage, $(2) input, $(3) script in flow/, $(4) further inputs, $(5) hook if not the script's
$(FAST_FLOW_OUT)/logs:
	@mkdir -p $@

define fast_stage
$(FAST_FLOW_OUT)/$(1).stamp: $(2) FORCE | $(FAST_FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(4) $(wildcard $(FLOW_HOOKS)/$(or $(5),$(3)).tcl) $(LAYOUT_COMMON) $(FAST_SETTINGS) \
	  "$(LAYOUT_VERSION)"

$(FAST_FLOW_OUT)/$(1).odb: $(FAST_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(FAST_ENTRY),$(1),$(2),$(FAST_FLOW_OUT),FLOW_SCRIPT=flow/$(3).tcl FUNC_SDC=$(FAST_SDC))
endef

$(eval $(call fast_stage,2_1_floorplan,$(FAST_SYNTH),floorplan))
$(eval $(call fast_stage,2_2_power_grid,$(FAST_FLOW_OUT)/2_1_floorplan.odb,power_grid))
$(eval $(call fast_stage,2_3_scan_swap,$(FAST_FLOW_OUT)/2_2_power_grid.odb,scan_swap))
$(eval $(call fast_stage,3_1_global_place,$(FAST_FLOW_OUT)/2_3_scan_swap.odb,global_place,flow/scan_stitch.tcl))
$(eval $(call fast_stage,3_2_detail_place,$(FAST_FLOW_OUT)/3_1_global_place.odb,detail_place))
$(eval $(call fast_stage,4_1_cts,$(FAST_FLOW_OUT)/3_2_detail_place.odb,fast_cts,,cts))
$(eval $(call fast_stage,5_1_global_route,$(FAST_FLOW_OUT)/4_1_cts.odb,global_route))
$(eval $(call fast_stage,5_2_detail_route,$(FAST_FLOW_OUT)/5_1_global_route.odb,detail_route))
$(eval $(call fast_stage,5_3_routed_repair,$(FAST_FLOW_OUT)/5_2_detail_route.odb,fast_routed_repair))
$(eval $(call fast_stage,6_1_final,$(FAST_FLOW_OUT)/5_3_routed_repair.odb,final))

fast-floorplan: $(FAST_FLOW_OUT)/2_2_power_grid.odb
fast-place: $(FAST_PLACED).odb
fast-cts: $(FAST_FLOW_OUT)/4_1_cts.odb
fast-global-route: $(FAST_FLOW_OUT)/5_1_global_route.odb
fast-final: $(FAST_FINAL).odb

# GDS
$(FAST_FINAL).gds: $(FAST_FINAL).odb scripts/gds_merge.py
	@echo "fast gds: klayout, log in $(FAST_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(FAST_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(FAST_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(FAST_FLOW_OUT)/logs/gds.log; exit $$status

fast-gds fast: $(FAST_FINAL).gds

fast-images: $(FAST_PLACED).odb
	$(call run_image,$(FAST_PLACED).def,$(FAST_FLOW_OUT)/placed.png)
	$(if $(wildcard $(FAST_FINAL).def),$(call run_image,$(FAST_FINAL).def,$(FAST_FLOW_OUT)/routed.png))

# FUNCTION AND EARLY CHECKS
# The bench runs on the grade's RTL; coverage and mutants take longer and run apart.
FAST_BENCH_CHECKS ?= lock,design,bench
FAST_MUTANT_CHECKS ?= coverage,mutants

fast-bench:
	signoff run $(FAST_CONFIG) -j $(THREADS) --only $(FAST_BENCH_CHECKS) --out $(FAST_OUT)/signoff_fn

fast-mutants:
	signoff run $(FAST_CONFIG) -j $(THREADS) --only $(FAST_MUTANT_CHECKS) --out $(FAST_OUT)/signoff_mutants

fast-early: $(FAST_PLACED).odb
	signoff run $(FAST_CONFIG) -j $(THREADS) --early $(FAST_PLACED).def --out $(FAST_OUT)/signoff_early

# EQUIVALENCE
# The placed netlist against the grade's RTL, with its own synthesis's stages as hints.
fast-equivalence: private FLOW_OUT := $(FAST_OUT)
fast-equivalence: private RTL_FILES := $(FAST_RTL_FILES)
fast-equivalence: $(FAST_PLACED).odb
	$(call run_equivalence,$(FAST_PLACED).v)

# LAYOUT DIGEST
fast-layout-digest:
	python3 scripts/layout_digest.py $(FAST_FINAL).def $(FAST_FINAL).v $(FAST_FINAL).gds > $(FAST_OUT)/layout_digest.txt
	@cat $(FAST_OUT)/layout_digest.txt

# SPEED ANALYSIS
# The base's placed and final layouts timed under the grade's constraints in both modes: sign-off's timing of the final
# layout, through a copy of the grade's configuration that names the base's files, and the project's endpoint table
# of each database, whose worst paths are split into clock, cell and wire delay. The plan's section Speed grade quotes
# the class tables of speed_classes.rst.
SPEED_ANALYSIS_OUT := build/speed_analysis

.PHONY: speed-analysis fast-classes

speed-analysis: $(FINAL).gds
	@mkdir -p $(SPEED_ANALYSIS_OUT)
	@sed -e 's#build/fast/flow/#build/flow/#g; s#build/fast/1_synth.v#build/flow/1_synth.v#' \
	  -e '1a name = "sultana_mdu_fast_on_base"' $(FAST_CONFIG) > $(SPEED_ANALYSIS_OUT)/base_final.toml
	-signoff run $(SPEED_ANALYSIS_OUT)/base_final.toml -j $(THREADS) --only slack --out $(SPEED_ANALYSIS_OUT)/base_final
	$(call run_endpoint_slacks,$(PLACED).odb,,$(FAST_SDC),$(SPEED_ANALYSIS_OUT)/base_placed_func.tsv)
	$(call run_endpoint_slacks,$(PLACED).odb,,constraints/shift.sdc,$(SPEED_ANALYSIS_OUT)/base_placed_shift.tsv)
	$(call run_endpoint_slacks,$(FINAL).odb,$(FINAL).spef,$(FAST_SDC),$(SPEED_ANALYSIS_OUT)/base_final_func.tsv)
	$(call run_endpoint_slacks,$(FINAL).odb,$(FINAL).spef,constraints/shift.sdc,$(SPEED_ANALYSIS_OUT)/base_final_shift.tsv)
	python3 scripts/path_classes.py placed=$(SPEED_ANALYSIS_OUT)/base_placed_func.tsv \
	  final=$(SPEED_ANALYSIS_OUT)/base_final_func.tsv \
	  sign-off=$(SPEED_ANALYSIS_OUT)/base_final/timing/func/slow_1p08V_125C/sta.tsv > $(SPEED_ANALYSIS_OUT)/speed_classes.rst
	python3 scripts/path_classes.py placed=$(SPEED_ANALYSIS_OUT)/base_placed_shift.tsv \
	  final=$(SPEED_ANALYSIS_OUT)/base_final_shift.tsv \
	  sign-off=$(SPEED_ANALYSIS_OUT)/base_final/timing/shift/slow_1p08V_125C/sta.tsv > $(SPEED_ANALYSIS_OUT)/speed_classes_shift.rst
	@echo "speed-analysis: tables in $(SPEED_ANALYSIS_OUT)/speed_classes.rst and speed_classes_shift.rst"

# The grade's own placed and final layouts by the same classes, against the base's final layout.
fast-classes: $(FAST_FINAL).gds
	@mkdir -p $(FAST_OUT)/classes
	$(call run_endpoint_slacks,$(FAST_PLACED).odb,,$(FAST_SDC),$(FAST_OUT)/classes/placed_func.tsv)
	$(call run_endpoint_slacks,$(FAST_FLOW_OUT)/5_1_global_route.odb,,$(FAST_SDC),$(FAST_OUT)/classes/global_route_func.tsv,1)
	$(call run_endpoint_slacks,$(FAST_FINAL).odb,$(FAST_FINAL).spef,$(FAST_SDC),$(FAST_OUT)/classes/final_func.tsv)
	python3 scripts/path_classes.py base=$(SPEED_ANALYSIS_OUT)/base_final_func.tsv \
	  placed=$(FAST_OUT)/classes/placed_func.tsv global-route=$(FAST_OUT)/classes/global_route_func.tsv \
	  final=$(FAST_OUT)/classes/final_func.tsv > $(FAST_OUT)/classes/classes.rst
	@cat $(FAST_OUT)/classes/classes.rst

# OWN CHECKS OF THE 150 MHZ SPEED GRADE
# Each check rebuilds nothing and logs under build/fast/checks. fast-own-checks brings the layout up to date first,
# runs every check and fails if any of them fails. The simulations run at the grade's period.
FAST_CHECKS := $(FAST_OUT)/checks
FAST_PERIOD_NS := 6.667
FAST_OWN_CHECKS := fast-check-floorplan fast-check-outline fast-check-layout fast-check-clock fast-reset-xcheck \
  fast-scan-sim fast-sram-read-check

.PHONY: fast-own-checks fast-port-clock $(FAST_OWN_CHECKS)

$(FAST_CHECKS)/logs:
	@mkdir -p $@

fast-own-checks: $(FAST_FINAL).gds
	@status=0; \
	for check in $(FAST_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# FLOORPLAN, LAYOUT AND CLOCK
# The clock check holds each macro's clock to its planned advance over its read registers.
fast-check-floorplan fast-check-layout fast-check-clock: private FLOW_OUT := $(FAST_CHECKS)
fast-check-floorplan fast-check-layout: private LIMITS := $(FAST_LIMITS)

fast-check-floorplan: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FAST_PLACED).odb,fast-place)
	$(call run_check,$(FAST_PLACED).odb,$(FAST_ENTRY))

fast-check-layout: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FAST_FINAL).odb,fast-final)
	$(call run_check,$(FAST_FINAL).odb,$(FAST_ENTRY))

fast-check-clock: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FAST_FINAL).odb,fast-final)
	$(call need_file,$@,$(FAST_FINAL).spef,fast-final)
	$(call run_clock_check,$(FAST_FINAL).odb,$(FAST_FINAL).spef,$(FAST_ENTRY))
	@$(MAKE) --no-print-directory fast-port-clock

# OUTLINE
# Die, rows, tracks, pins, macros and the whole supply grid of the grade's power grid stage against the base's.
FAST_OUTLINE_DEF ?= $(FAST_FLOW_OUT)/2_2_power_grid.def

fast-check-outline: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FLOW_OUT)/2_2_power_grid.def,power_grid)
	$(call need_file,$@,$(FAST_OUTLINE_DEF),fast-floorplan)
	@echo "fast-check-outline: $(FLOW_OUT)/2_2_power_grid.def against $(FAST_OUTLINE_DEF), log in $(FAST_CHECKS)/check_outline.log"
	@python3 scripts/compare_outline.py $(FLOW_OUT)/2_2_power_grid.def $(FAST_OUTLINE_DEF) 2>&1 \
	  | tee $(FAST_CHECKS)/check_outline.log; exit $${PIPESTATUS[0]}

# PORT REGISTER CLOCKS
# Insertion delay and skew at the registers behind each port group, from the routed database and its parasitics;
# make port-clock gives the base's.
FAST_PORT_CLOCK_DB ?= $(FAST_FINAL)

fast-port-clock: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FAST_PORT_CLOCK_DB).odb,fast-final)
	$(call run_port_clock_report,$(FAST_PORT_CLOCK_DB).odb,$(wildcard $(FAST_PORT_CLOCK_DB).spef),$(FAST_CHECKS)/port_clock.log,$(FAST_ENTRY))

# RESET, SCAN AND SRAM READ
fast-reset-xcheck: private SIMULATION_OUT := $(FAST_CHECKS)
fast-reset-xcheck: private FUNC_PERIOD_NS := $(FAST_PERIOD_NS)
fast-reset-xcheck: | $(FAST_CHECKS)/logs
	$(call need_file,$@,$(FAST_SYNTH),fast-synth)
	$(call reset_xcheck,rtl,$(FAST_RTL_FILES))
	$(call reset_xcheck,netlist,$(FAST_SYNTH))

FAST_SCAN_NETLIST ?= $(FAST_FINAL).v

fast-scan-sim:
	$(call need_file,$@,$(FAST_SCAN_NETLIST),fast-final)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FAST_SCAN_NETLIST) SIMULATION_OUT=$(FAST_CHECKS)

fast-sram-read-check:
	@$(MAKE) --no-print-directory sram-read-check SIMULATION_OUT=$(FAST_CHECKS) FUNC_PERIOD_NS=$(FAST_PERIOD_NS) \
	  SRAM_READ_FILES="$(FAST_RTL_FILES) tb/sultana_mdu_tb.sv tb/sram_read_check.sv"

# POWER AT THE APPLICATION'S RATE
# 735 cycles per CTU at 150 MHz, the base's 588 at 120 MHz.
FAST_CTU_CYCLES := 735

.PHONY: fast-power-paced

fast-power-paced: $(FAST_FINAL).gds
	$(call paced_power,sultana_mdu_fast,,$(FAST_CTU_CYCLES))
