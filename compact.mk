# COMPACT DERIVATIVE
# The base's synthesized netlist in the smaller outline. Each stage runs the base's script through
# flow/compact_stage.tcl, which lays the derivative's settings over the base's, into a build folder of its own, so
# that no base stage depends on a compact file.
COMPACT_OUT := build/compact
COMPACT_FLOW_OUT := $(COMPACT_OUT)/flow
COMPACT_LIMITS := signoff/sultana_mdu_compact.limits.toml
COMPACT_SETTINGS := flow/compact.tcl flow/spares.tcl flow/compact_stage.tcl
COMPACT_ENTRY := flow/compact_stage.tcl
COMPACT_PLACED := $(COMPACT_FLOW_OUT)/3_2_detail_place
COMPACT_FINAL := $(COMPACT_FLOW_OUT)/6_1_final

.PHONY: compact compact-place compact-global-route compact-final compact-gds compact-images compact-bench compact-early

$(COMPACT_FLOW_OUT)/logs:
	@mkdir -p $@

define compact_stage
$(COMPACT_FLOW_OUT)/$(1).stamp: $(2) FORCE | $(COMPACT_FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(4) $(wildcard $(FLOW_HOOKS)/$(or $(5),$(3)).tcl) $(LAYOUT_COMMON) $(COMPACT_SETTINGS) "$(LAYOUT_VERSION)"

$(COMPACT_FLOW_OUT)/$(1).odb: $(COMPACT_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(COMPACT_ENTRY),$(1),$(2),$(COMPACT_FLOW_OUT),FLOW_SCRIPT=flow/$(3).tcl)
endef

$(eval $(call compact_stage,2_1_floorplan,$(FLOW_OUT)/1_synth.v,floorplan))
$(eval $(call compact_stage,2_1_compact,$(COMPACT_FLOW_OUT)/2_1_floorplan.odb,compact_floorplan))
$(eval $(call compact_stage,2_2_power_grid,$(COMPACT_FLOW_OUT)/2_1_compact.odb,power_grid))
$(eval $(call compact_stage,2_3_scan_swap,$(COMPACT_FLOW_OUT)/2_2_power_grid.odb,scan_swap))
$(eval $(call compact_stage,3_1_global_place,$(COMPACT_FLOW_OUT)/2_3_scan_swap.odb,global_place,flow/scan_stitch.tcl))
$(eval $(call compact_stage,3_1_spares,$(COMPACT_FLOW_OUT)/3_1_global_place.odb,compact_spares,flow/scan_chains.tcl))
$(eval $(call compact_stage,3_2_detail_place,$(COMPACT_FLOW_OUT)/3_1_spares.odb,detail_place))
$(eval $(call compact_stage,4_1_cts,$(COMPACT_FLOW_OUT)/3_2_detail_place.odb,cts))
$(eval $(call compact_stage,5_1_global_route,$(COMPACT_FLOW_OUT)/4_1_cts.odb,global_route))
$(eval $(call compact_stage,5_2_detail_route,$(COMPACT_FLOW_OUT)/5_1_global_route.odb,detail_route))
$(eval $(call compact_stage,5_3_eco,$(COMPACT_FLOW_OUT)/5_2_detail_route.odb,compact_eco,,detail_route))
$(eval $(call compact_stage,6_1_final,$(COMPACT_FLOW_OUT)/5_3_eco.odb,final))

compact-place: $(COMPACT_PLACED).odb
compact-global-route: $(COMPACT_FLOW_OUT)/5_1_global_route.odb
compact-final: $(COMPACT_FINAL).odb

$(COMPACT_FINAL).gds: $(COMPACT_FINAL).odb scripts/gds_merge.py
	@echo "compact gds: klayout, log in $(COMPACT_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(COMPACT_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(COMPACT_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(COMPACT_FLOW_OUT)/logs/gds.log; exit $$status

compact-gds compact: $(COMPACT_FINAL).gds

# The compact's RTL and bench are the base's, so its function checks are the lock and the design description.
COMPACT_BENCH_CHECKS ?= lock,design

compact-bench:
	signoff run signoff/sultana_mdu_compact.toml -j $(THREADS) --only $(COMPACT_BENCH_CHECKS) --out $(COMPACT_OUT)/signoff_fn

compact-early: $(COMPACT_PLACED).odb
	signoff run signoff/sultana_mdu_compact.toml -j $(THREADS) --early $(COMPACT_PLACED).def --out $(COMPACT_OUT)/signoff_early

compact-images: $(COMPACT_PLACED).odb
	$(call run_image,$(COMPACT_PLACED).def,$(COMPACT_FLOW_OUT)/placed.png)
	$(if $(wildcard $(COMPACT_FINAL).def),$(call run_image,$(COMPACT_FINAL).def,$(COMPACT_FLOW_OUT)/routed.png))

# OWN CHECKS OF THE COMPACT
# Each check rebuilds nothing and logs under build/compact/checks. compact-own-checks brings the layout up to date
# first, runs every check and fails if any of them fails.
COMPACT_CHECKS := $(COMPACT_OUT)/checks
COMPACT_OWN_CHECKS := compact-check-floorplan compact-check-layout compact-check-clock compact-check-grid \
  compact-reset-xcheck compact-scan-sim compact-sram-read-check

.PHONY: compact-own-checks $(COMPACT_OWN_CHECKS)

$(COMPACT_CHECKS)/logs:
	@mkdir -p $@

compact-own-checks: $(COMPACT_FINAL).gds
	@status=0; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# FLOORPLAN, LAYOUT AND CLOCK
compact-check-floorplan compact-check-layout compact-check-clock: private FLOW_OUT := $(COMPACT_CHECKS)
compact-check-floorplan compact-check-layout: private LIMITS := $(COMPACT_LIMITS)

compact-check-floorplan: | $(COMPACT_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_PLACED).odb,compact-place)
	$(call run_check,$(COMPACT_PLACED).odb,$(COMPACT_ENTRY))

compact-check-layout: | $(COMPACT_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_FINAL).odb,compact-final)
	$(call run_check,$(COMPACT_FINAL).odb,$(COMPACT_ENTRY))

compact-check-clock: | $(COMPACT_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_FINAL).odb,compact-final)
	$(call need_file,$@,$(COMPACT_FINAL).spef,compact-final)
	$(call run_clock_check,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(COMPACT_ENTRY))

# METAL5 GRID
# The straps keep the base's width, pitch and interleaving over the smaller core, and join every SRAM supply pin.
COMPACT_GRID_DEF ?= $(COMPACT_FINAL).def

compact-check-grid: | $(COMPACT_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_GRID_DEF),compact-final)
	@echo "compact-check-grid: $(COMPACT_GRID_DEF), log in $(COMPACT_CHECKS)/check_straps.log"
	$(call run_strap_check,$(COMPACT_GRID_DEF),$(COMPACT_CHECKS)/check_straps.log,$(COMPACT_ENTRY))

# RESET, SCAN AND SRAM READ
# The four-state reset check runs on the compact's routed netlist, with its scan flops and repair buffers.
compact-reset-xcheck: private SIMULATION_OUT := $(COMPACT_CHECKS)
compact-reset-xcheck: | $(COMPACT_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_FINAL).v,compact-final)
	$(call reset_xcheck,netlist,$(COMPACT_FINAL).v)

compact-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(COMPACT_FINAL).v SIMULATION_OUT=$(COMPACT_CHECKS)

compact-sram-read-check:
	@$(MAKE) --no-print-directory sram-read-check SIMULATION_OUT=$(COMPACT_CHECKS)
