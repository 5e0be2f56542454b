# INTEGRATION TRIAL
# The top sultana_mdu_trial holds the released block as one macro, u_mdu, from its hand-off views, beside the
# neighbors' boundary registers. Only the top's own RTL is synthesized. Its layout has its own stage scripts and
# reuses the base's scan swap, detailed placement, detailed route and final stage with the top's views.
TRIAL_TOP := sultana_mdu_trial
# The block's views and output folder may be named on the command line, for a probe with another revision's abstract.
TRIAL_OUT ?= build/trial
TRIAL_FLOW_OUT := $(TRIAL_OUT)/flow
TRIAL_RTL_FILES := rtl/mdu_reset_sync.sv rtl/trial/trial_stage.sv rtl/trial/sultana_mdu_trial.sv
TRIAL_FUNC_SDC := constraints/trial_func.sdc
TRIAL_LAYOUT_SDC := constraints/trial_layout.sdc
TRIAL_SETTINGS := flow/trial_settings.tcl
TRIAL_SYNTH := $(TRIAL_FLOW_OUT)/1_synth.v
TRIAL_PLACED := $(TRIAL_FLOW_OUT)/3_2_detail_place
TRIAL_FINAL := $(TRIAL_FLOW_OUT)/6_1_final

# VIEWS
# The block's abstract and Liberty come last, as macros do. Its SRAMs lie inside it and have no view at the top.
BLOCK_VIEWS ?= build/views/sultana_mdu
BLOCK_GDS ?= $(FLOW_OUT)/6_1_final.gds
TRIAL_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BLOCK_VIEWS)/sultana_mdu.lef
TRIAL_SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BLOCK_VIEWS)/sultana_mdu_slow.lib
TRIAL_FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(BLOCK_VIEWS)/sultana_mdu_fast.lib
TRIAL_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(call first_view,$(PLATFORM_DIR)/gds,$(SRAM_DIR)/gds,$(macro).gds))
TRIAL_ENVIRONMENT := DESIGN_TOP=$(TRIAL_TOP) RTL_FILES="$(TRIAL_RTL_FILES)" FUNC_SDC=$(TRIAL_FUNC_SDC) \
  LEF_FILES="$(TRIAL_LEF_FILES)" SLOW_LIB_FILES="$(TRIAL_SLOW_LIB_FILES)" FAST_LIB_FILES="$(TRIAL_FAST_LIB_FILES)"
# The layout's stages read the neighbors' budgets too.
TRIAL_LAYOUT_ENVIRONMENT := $(TRIAL_ENVIRONMENT) FUNC_SDC=$(TRIAL_LAYOUT_SDC)

include tools/trial.mk

.PHONY: trial-views trial-synth trial-floorplan trial-place trial-cts trial-route trial-final trial-gds trial-images

# The base's views are written again when they are missing or were written from another final layout, by content.
trial-views: $(if $(filter build/views/sultana_mdu,$(BLOCK_VIEWS)),$(FINAL).gds)
	@$(if $(filter build/views/sultana_mdu,$(BLOCK_VIEWS)),sha256sum --check --quiet $(BLOCK_VIEWS)/source.sha256 \
	  > /dev/null 2>&1 || $(MAKE) --no-print-directory views-base;)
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
	  $(TRIAL_FUNC_SDC) $(TRIAL_LAYOUT_SDC) $(TRIAL_LEF_FILES) $(TRIAL_SLOW_LIB_FILES) $(TRIAL_FAST_LIB_FILES) \
	  "$(LAYOUT_VERSION)"

$(TRIAL_FLOW_OUT)/$(1).odb: $(TRIAL_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(3),$(1),$(2),$(TRIAL_FLOW_OUT),$(TRIAL_LAYOUT_ENVIRONMENT))
endef

$(eval $(call trial_stage,2_1_floorplan,$(TRIAL_SYNTH),flow/trial_floorplan.tcl,floorplan))
$(eval $(call trial_stage,2_2_power_grid,$(TRIAL_FLOW_OUT)/2_1_floorplan.odb,flow/trial_power_grid.tcl,power_grid))
$(eval $(call trial_stage,2_3_scan_swap,$(TRIAL_FLOW_OUT)/2_2_power_grid.odb,flow/scan_swap.tcl,scan_swap))
$(eval $(call trial_stage,3_1_global_place,$(TRIAL_FLOW_OUT)/2_3_scan_swap.odb,flow/trial_global_place.tcl,global_place,\
  flow/trial_ready_trees.tcl))
$(eval $(call trial_stage,3_2_detail_place,$(TRIAL_FLOW_OUT)/3_1_global_place.odb,flow/detail_place.tcl,detail_place))
$(eval $(call trial_stage,4_1_cts,$(TRIAL_PLACED).odb,flow/trial_cts.tcl,cts,flow/trial_clock.tcl))
$(eval $(call trial_stage,5_1_global_route,$(TRIAL_FLOW_OUT)/4_1_cts.odb,flow/trial_global_route.tcl,global_route,\
  flow/trial_clock.tcl))
$(eval $(call trial_stage,5_2_detail_route,$(TRIAL_FLOW_OUT)/5_1_global_route.odb,flow/detail_route.tcl,detail_route))
$(eval $(call trial_stage,6_1_final,$(TRIAL_FLOW_OUT)/5_2_detail_route.odb,flow/final.tcl,final))

trial-floorplan: $(TRIAL_FLOW_OUT)/2_3_scan_swap.odb
trial-place: $(TRIAL_FLOW_OUT)/3_1_global_place.odb
trial-cts: $(TRIAL_FLOW_OUT)/4_1_cts.odb
trial-route: $(TRIAL_FLOW_OUT)/5_2_detail_route.odb
trial-final: $(TRIAL_FINAL).odb

# GDS
# The top's DEF is streamed with the kit's cells and SRAMs, and the block's cell comes from its final GDS. Cells of the
# same name in both must have the same layout.
$(TRIAL_FINAL).gds: $(TRIAL_FINAL).odb $(BLOCK_GDS) scripts/trial_gds_merge.py
	@echo "trial gds: klayout, log in $(TRIAL_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/trial_gds_merge.py -rd def_file=$(TRIAL_FINAL).def -rd out=$@ -rd top=$(TRIAL_TOP) \
	  -rd "lefs=$(TRIAL_LEF_FILES)" -rd "gds=$(TRIAL_GDS_FILES)" -rd block=sultana_mdu -rd block_gds=$(BLOCK_GDS) \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt > $(TRIAL_FLOW_OUT)/logs/gds.log 2>&1; \
	  status=$$?; grep 'GDS MERGE' $(TRIAL_FLOW_OUT)/logs/gds.log || tail -5 $(TRIAL_FLOW_OUT)/logs/gds.log; exit $$status

trial-gds: $(TRIAL_FINAL).gds

# PICTURES
# OpenROAD draws the placed layout and the global route, each with the router's congestion map, and the final
# layout, as far as each is built.
define trial_image
@QT_QPA_PLATFORM=offscreen LEF_FILES="$(TRIAL_LEF_FILES)" IMAGE_DEF=$(1) IMAGE_PNG=$(TRIAL_OUT)/images/$(2).png \
  $(if $(3),IMAGE_CONGESTION_PNG=$(TRIAL_OUT)/images/$(2)_congestion.png) \
  openroad -no_splash -exit scripts/trial_image.tcl > $(TRIAL_OUT)/images/$(2).log 2>&1 \
  || { tail -5 $(TRIAL_OUT)/images/$(2).log; exit 1; }
endef

trial-images: $(TRIAL_PLACED).odb
	@mkdir -p $(TRIAL_OUT)/images
	$(call trial_image,$(TRIAL_PLACED).def,placed,congestion)
	$(if $(wildcard $(TRIAL_FLOW_OUT)/5_1_global_route.def),$(call trial_image,$(TRIAL_FLOW_OUT)/5_1_global_route.def,global_route,congestion))
	$(if $(wildcard $(TRIAL_FINAL).def),$(call trial_image,$(TRIAL_FINAL).def,routed))
	@ls $(TRIAL_OUT)/images/*.png

# PARASITICS
# The top's final layout extracted as sign-off extracts it, by the views' script: once with the kit's rules, and read
# at the slow and fast corners through the capacitance unit. The trial's checks read these, so that they do not
# depend on a sign-off folder, which each sign-off run empties first. Rebuilt when the DEF's content changes.
TRIAL_PARASITICS_OUT := $(TRIAL_OUT)/parasitics
TRIAL_SPEF_FILES := $(foreach corner,slow typ fast,$(TRIAL_PARASITICS_OUT)/$(TRIAL_TOP)_$(corner).spef)

$(TRIAL_PARASITICS_OUT)/source.stamp: $(TRIAL_FINAL).odb FORCE
	@mkdir -p $(TRIAL_PARASITICS_OUT)
	@$(STAMP) $@ $(TRIAL_FINAL).def $(TRIAL_LEF_FILES) $(EXTRACTION_RULES) scripts/write_views.tcl "$(VIEW_C_UNITS)"

$(TRIAL_PARASITICS_OUT)/extracted: $(TRIAL_PARASITICS_OUT)/source.stamp
	@echo "trial parasitics: OpenROAD, log in $(TRIAL_PARASITICS_OUT)/extract.log"
	@DESIGN_TOP=$(TRIAL_TOP) LEF_FILES="$(TRIAL_LEF_FILES)" VIEW_STEP=parasitics VIEW_REVISION=$(TRIAL_TOP) \
	  VIEW_DIR=$(TRIAL_PARASITICS_OUT) VIEW_DEF=$(TRIAL_FINAL).def VIEW_RULES=$(EXTRACTION_RULES) \
	  VIEW_C_UNITS="$(VIEW_C_UNITS)" openroad -threads $(VIEW_THREADS) -no_splash -exit scripts/write_views.tcl \
	  > $(TRIAL_PARASITICS_OUT)/extract.log 2>&1 || { tail -20 $(TRIAL_PARASITICS_OUT)/extract.log; exit 1; }
	@touch $@

trial-parasitics: $(TRIAL_PARASITICS_OUT)/extracted

# CLOCK TARGET
# The neighbors' registers against the block pin's arrival plus its port registers' latency, on the final layout
# with the flow's parasitics. The check trial-check-clock measures the same flat, with sign-off's extraction.
.PHONY: trial-clock-target trial-parasitics
trial-clock-target: $(TRIAL_FINAL).odb
	$(call run_trial_clock_check,$(TRIAL_FINAL).odb,$(TRIAL_FINAL).spef)

# BOUNDARY SLACKS
# Setup at the slow corner and hold at the fast one by boundary class: on the placed layout with ideal clocks, and at
# global route with the tree, where it is built.
.PHONY: trial-slacks
trial-slacks: $(TRIAL_PLACED).odb
	@mkdir -p $(TRIAL_OUT)/slacks
	@echo "placed with ideal clocks:"
	$(call run_trial_boundary_slacks,$(TRIAL_PLACED).odb,ideal,$(TRIAL_OUT)/slacks/placed.txt)
	$(if $(wildcard $(TRIAL_FLOW_OUT)/5_1_global_route.odb),@echo "global route with the tree:")
	$(if $(wildcard $(TRIAL_FLOW_OUT)/5_1_global_route.odb),$(call run_trial_boundary_slacks,$(TRIAL_FLOW_OUT)/5_1_global_route.odb,propagated,$(TRIAL_OUT)/slacks/global_route.txt))

# BLOCK LATENCY
# The block's clock latency from its clk pin to its registers by port group, flat from its hand-off netlist and
# parasitics, which the clock settings' L comes from.
.PHONY: trial-block-latency
trial-block-latency: | trial-views
	@mkdir -p $(TRIAL_OUT)
	$(call run_trial_block_latency,slow,$(SLOW_LIB_FILES),$(BLOCK_VIEWS)/sultana_mdu_slow.spef)
	$(call run_trial_block_latency,fast,$(FAST_LIB_FILES),$(BLOCK_VIEWS)/sultana_mdu_fast.spef)

# PROBE WITH THE MEMORY DERIVATIVE'S ABSTRACT
# The same top with the memory derivative's abstract, views and GDS in place of the base's, whose north pins stand
# 1.44 um apart, in a folder of its own. It is not signed off: the probe records the global route's overflow, the
# detailed router's markers, and sign-off's DRC of the merged GDS against the derivative's own passing run of drc and
# lvs, which make trial-probe-m512 asks for under build/signoff/sultana_mdu_m512.
TRIAL_PROBE_OUT := build/trial_m512
TRIAL_PROBE_SETTINGS := TRIAL_OUT=$(TRIAL_PROBE_OUT) BLOCK_VIEWS=build/views/sultana_mdu_m512 BLOCK_GDS=$(M512_FINAL).gds \
  TRIAL_GDS_FILES="$(M512_GDS_FILES)"

.PHONY: trial-probe-m512
trial-probe-m512: $(M512_FINAL).gds
	@test -f build/views/sultana_mdu_m512/sultana_mdu.lef || $(MAKE) --no-print-directory views-m512
	@$(MAKE) --no-print-directory $(TRIAL_PROBE_SETTINGS) trial-gds trial-images
	@echo "probe global route:"; grep -A10 'GRT-0096' $(TRIAL_PROBE_OUT)/flow/logs/5_1_global_route.log | grep -E 'Metal|Total'
	@echo "probe detailed route:"; grep 'DRT-0199' $(TRIAL_PROBE_OUT)/flow/logs/5_2_detail_route.log | tail -1
	@python3 -c "import json, sys; checks = json.load(open(sys.argv[1]))['checks']; \
	  sys.exit(0 if all(checks.get(name, {}).get('status') == 'pass' for name in ('drc', 'lvs')) else 1)" \
	  build/signoff/sultana_mdu_m512/report.json 2>/dev/null || signoff run $(M512_CONFIG) -j $(THREADS) --only drc,lvs --out build/signoff/sultana_mdu_m512
	signoff run signoff/sultana_mdu_trial.toml -j $(THREADS) --only drc --out $(TRIAL_PROBE_OUT)/signoff_drc \
	  -D TRIAL_FLOW=$(TRIAL_PROBE_OUT)/flow -D BLOCK_LEF=build/views/sultana_mdu_m512/sultana_mdu.lef \
	  -D BLOCK_GDS=$(M512_FINAL).gds -D BLOCK_REPORT=build/signoff/sultana_mdu_m512/report.json
