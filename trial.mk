# INTEGRATION TRIAL
# The top sultana_mdu_trial holds the released block as one macro, u_mdu, from its hand-off views, beside the
# neighbors' boundary registers. Only the top's own RTL is synthesized. Its layout has its own stage scripts and
# reuses the base's scan swap, detailed placement, detailed route and final stage with the top's views.
TRIAL_TOP := sultana_mdu_trial
TRIAL_OUT := build/trial
TRIAL_FLOW_OUT := $(TRIAL_OUT)/flow
TRIAL_CONFIG := signoff/sultana_mdu_trial.toml
TRIAL_RTL_FILES := rtl/mdu_reset_sync.sv rtl/trial/trial_stage.sv rtl/trial/sultana_mdu_trial.sv
TRIAL_FUNC_SDC := constraints/trial_func.sdc
TRIAL_SHIFT_SDC := constraints/trial_shift.sdc
TRIAL_SETTINGS := flow/trial_settings.tcl
TRIAL_SYNTH := $(TRIAL_FLOW_OUT)/1_synth.v
TRIAL_PLACED := $(TRIAL_FLOW_OUT)/3_2_detail_place
TRIAL_FINAL := $(TRIAL_FLOW_OUT)/6_1_final

# VIEWS
# The block's abstract and Liberty come last, as macros do. Its SRAMs lie inside it and have no view at the top.
BLOCK_VIEWS := build/views/sultana_mdu
BLOCK_GDS := $(FLOW_OUT)/6_1_final.gds
TRIAL_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BLOCK_VIEWS)/sultana_mdu.lef
TRIAL_SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BLOCK_VIEWS)/sultana_mdu_slow.lib
TRIAL_FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BLOCK_VIEWS)/sultana_mdu_fast.lib
TRIAL_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(call first_view,$(PLATFORM_DIR)/gds,$(SRAM_DIR)/gds,$(macro).gds))
TRIAL_ENVIRONMENT := DESIGN_TOP=$(TRIAL_TOP) RTL_FILES="$(TRIAL_RTL_FILES)" FUNC_SDC=$(TRIAL_FUNC_SDC) \
  LEF_FILES="$(TRIAL_LEF_FILES)" SLOW_LIB_FILES="$(TRIAL_SLOW_LIB_FILES)" FAST_LIB_FILES="$(TRIAL_FAST_LIB_FILES)"

include tools/trial.mk

.PHONY: trial-views trial-synth trial-floorplan trial-place trial-cts trial-route trial-final trial-gds trial-images

trial-views:
	@for view in $(TRIAL_LEF_FILES) $(TRIAL_SLOW_LIB_FILES) $(TRIAL_FAST_LIB_FILES) $(BLOCK_GDS); do \
	  test -f $$view || { echo "trial: no view $$view of the block, run make views-base"; exit 1; }; \
	done

# SYNTHESIS
$(TRIAL_FLOW_OUT)/logs:
	@mkdir -p $@

$(TRIAL_FLOW_OUT)/1_synth.stamp: FORCE | trial-views $(TRIAL_FLOW_OUT)/logs
	@$(STAMP) $@ tools/synth.tcl $(TRIAL_RTL_FILES) $(TRIAL_FUNC_SDC) $(TRIAL_LEF_FILES) $(TRIAL_SLOW_LIB_FILES) \
	  "$(SYNTHESIS_VERSION)" "$(TRIAL_RTL_FILES)"

$(TRIAL_SYNTH): $(TRIAL_FLOW_OUT)/1_synth.stamp
	$(run_trial_synthesis)

trial-synth: $(TRIAL_SYNTH)

# LAYOUT STAGES
# $(1) stage, $(2) input, $(3) script, $(4) hook, $(5) further inputs
define trial_stage
$(TRIAL_FLOW_OUT)/$(1).stamp: $(2) FORCE | $(TRIAL_FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) $(3) $(5) $(wildcard $(FLOW_HOOKS)/$(4).tcl) $(LAYOUT_COMMON) $(TRIAL_SETTINGS) \
	  $(TRIAL_FUNC_SDC) $(TRIAL_LEF_FILES) $(TRIAL_SLOW_LIB_FILES) $(TRIAL_FAST_LIB_FILES) "$(LAYOUT_VERSION)"

$(TRIAL_FLOW_OUT)/$(1).odb: $(TRIAL_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(3),$(1),$(2),$(TRIAL_FLOW_OUT),$(TRIAL_ENVIRONMENT))
endef

$(eval $(call trial_stage,2_1_floorplan,$(TRIAL_SYNTH),flow/trial_floorplan.tcl,floorplan))
$(eval $(call trial_stage,2_2_power_grid,$(TRIAL_FLOW_OUT)/2_1_floorplan.odb,flow/trial_power_grid.tcl,power_grid))
$(eval $(call trial_stage,2_3_scan_swap,$(TRIAL_FLOW_OUT)/2_2_power_grid.odb,flow/scan_swap.tcl,scan_swap))
$(eval $(call trial_stage,3_1_global_place,$(TRIAL_FLOW_OUT)/2_3_scan_swap.odb,flow/trial_global_place.tcl,global_place))
$(eval $(call trial_stage,3_2_detail_place,$(TRIAL_FLOW_OUT)/3_1_global_place.odb,flow/detail_place.tcl,detail_place))
$(eval $(call trial_stage,4_1_cts,$(TRIAL_PLACED).odb,flow/trial_cts.tcl,cts))
$(eval $(call trial_stage,5_1_global_route,$(TRIAL_FLOW_OUT)/4_1_cts.odb,flow/trial_global_route.tcl,global_route))
$(eval $(call trial_stage,5_2_detail_route,$(TRIAL_FLOW_OUT)/5_1_global_route.odb,flow/detail_route.tcl,detail_route))
$(eval $(call trial_stage,6_1_final,$(TRIAL_FLOW_OUT)/5_2_detail_route.odb,flow/final.tcl,final))

trial-floorplan: $(TRIAL_FLOW_OUT)/2_3_scan_swap.odb
trial-place: $(TRIAL_FLOW_OUT)/3_1_global_place.odb
trial-cts: $(TRIAL_FLOW_OUT)/4_1_cts.odb
trial-route: $(TRIAL_FLOW_OUT)/5_2_detail_route.odb
trial-final: $(TRIAL_FINAL).odb

# GDS
# The top's DEF is streamed with the kit's cells, and the block's cell comes from its final GDS, which brings the
# SRAMs along. Cells of the same name in both must have the same layout.
$(TRIAL_FINAL).gds: $(TRIAL_FINAL).odb $(BLOCK_GDS) scripts/gds_merge.py scripts/trial_gds_block.py
	@echo "trial gds: klayout, log in $(TRIAL_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(TRIAL_FINAL).def -rd out=$(TRIAL_FLOW_OUT)/6_1_top.gds \
	  -rd top=$(TRIAL_TOP) -rd "lefs=$(TRIAL_LEF_FILES)" -rd "gds=$(TRIAL_GDS_FILES)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd empty_cells=sultana_mdu \
	  > $(TRIAL_FLOW_OUT)/logs/gds.log 2>&1 || { tail -5 $(TRIAL_FLOW_OUT)/logs/gds.log; exit 1; }
	@klayout -zz -r scripts/trial_gds_block.py -rd top_gds=$(TRIAL_FLOW_OUT)/6_1_top.gds -rd block_gds=$(BLOCK_GDS) \
	  -rd block=sultana_mdu -rd out=$@ >> $(TRIAL_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; \
	  grep -E 'GDS MERGE|GDS BLOCK' $(TRIAL_FLOW_OUT)/logs/gds.log; exit $$status

trial-gds: $(TRIAL_FINAL).gds

# PICTURES
# The placed layout with its congestion estimate, and the global route with its congestion, where it is built.
trial-images: private LEF_FILES := $(TRIAL_LEF_FILES)
trial-images: $(TRIAL_PLACED).odb
	@mkdir -p $(TRIAL_OUT)/images
	$(call run_image,$(TRIAL_PLACED).def,$(TRIAL_OUT)/images/placed.png)
	$(if $(wildcard $(TRIAL_FLOW_OUT)/5_1_global_route.def),$(call run_image,$(TRIAL_FLOW_OUT)/5_1_global_route.def,$(TRIAL_OUT)/images/global_route.png))
	$(if $(wildcard $(TRIAL_FINAL).def),$(call run_image,$(TRIAL_FINAL).def,$(TRIAL_OUT)/images/routed.png))
