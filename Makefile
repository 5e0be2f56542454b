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

export DESIGN_TOP RTL_FILES MACROS THREADS FLOW_OUT FUNC_SDC PLATFORM_DIR LEF_FILES SLOW_LIB_FILES

include tools/tools.mk
export FLOW_HOOKS

STAMP := scripts/stamp
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: all synth floorplan power_grid scan place_global place place_detail check-floorplan \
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

floorplan: $(FLOW_OUT)/2_1_floorplan.odb
power_grid: $(FLOW_OUT)/2_2_power_grid.odb
scan: $(FLOW_OUT)/2_3_scan_swap.odb
place_global: $(FLOW_OUT)/3_1_global_place.odb
place_detail place: $(FLOW_OUT)/3_2_detail_place.odb

clean:
	rm -rf $(FLOW_OUT)

# CHECKS
LIMITS := signoff/sultana_mdu.limits.toml
PLACED := $(FLOW_OUT)/3_2_detail_place

equivalence: $(PLACED).odb
	$(call run_equivalence,$(PLACED).v)

# Holds the existing placed database to the floorplan settings; it rebuilds nothing.
check-floorplan:
	@test -f $(PLACED).odb || { echo "no placed database: run make place"; exit 1; }
	$(call run_check,$(PLACED).odb)

early: $(PLACED).odb
	signoff run signoff/sultana_mdu.toml --early $(PLACED).def

bench:
	signoff run signoff/sultana_mdu.toml --only lock,design,bench,mutants

images: $(PLACED).odb
	$(call run_image,$(PLACED).def,$(FLOW_OUT)/placed.png)

test:
	bash scripts/test.sh
