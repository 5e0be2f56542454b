# MEMORY DERIVATIVE
# The derivative's RTL, in rtl/m512/ beside the base modules that it shares, is synthesized into a folder of its own.
# Its layout runs its own floorplan, global placement and scan stitching and the base's other stage scripts through
# flow/m512_stage.tcl, which lays the derivative's settings over the base's, with the derivative's views in place of
# the base's.
M512_OUT := build/m512
M512_DESIGN := designs/sultana_mdu_m512.json
M512_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(M512_DESIGN)"))["files"]))')
M512_SYNTH := $(M512_OUT)/1_synth.v
M512_FLOW_OUT := $(M512_OUT)/flow
M512_LIMITS := signoff/sultana_mdu_m512.limits.toml
M512_CONFIG := signoff/sultana_mdu_m512.toml
M512_SETTINGS := flow/m512.tcl flow/m512_stage.tcl
M512_ENTRY := flow/m512_stage.tcl
M512_PLACED := $(M512_FLOW_OUT)/3_2_detail_place
M512_FINAL := $(M512_FLOW_OUT)/6_1_final

# VIEWS
# Six 512x64 picture banks and the base's neighbor SRAM. The platform's Liberty of the 512x64 has the same slip as
# the 256x64's (A_DOUT limited to 6.4e-14 pF), so the kit's copy comes first, as for the base.
M512_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
M512_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(M512_MACROS),$(call first_view,$(PLATFORM_DIR)/lef,$(SRAM_DIR)/lef,$(macro).lef))
M512_SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(M512_MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_slow_1p08V_125C.lib))
M512_FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(M512_MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_fast_1p32V_m55C.lib))
M512_TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(M512_MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_typ_1p20V_25C.lib))
M512_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(M512_MACROS),$(call first_view,$(PLATFORM_DIR)/gds,$(SRAM_DIR)/gds,$(macro).gds))
M512_VIEWS := LEF_FILES="$(M512_LEF_FILES)" SLOW_LIB_FILES="$(M512_SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(M512_FAST_LIB_FILES)"

include tools/m512.mk

.PHONY: m512 m512-synth m512-floorplan m512-place m512-cts m512-global-route m512-final m512-gds m512-images \
        m512-bench m512-mutants m512-early m512-equivalence m512-layout-digest m512-slacks

# SYNTHESIS
$(M512_OUT)/1_synth.stamp: FORCE
	@mkdir -p $(M512_OUT)/logs
	@$(STAMP) $@ tools/synth.tcl $(M512_DESIGN) $(M512_RTL_FILES) $(FUNC_SDC) $(M512_LEF_FILES) $(M512_SLOW_LIB_FILES) \
	  "$(SYNTHESIS_VERSION)" "$(M512_RTL_FILES)"

$(M512_SYNTH): $(M512_OUT)/1_synth.stamp
	$(run_m512_synthesis)

m512-synth: $(M512_SYNTH)

# LAYOUT STAGES
# $(1) stage, $(2) input, $(3) script in flow/, $(4) further inputs, $(5) hook if not the script's
$(M512_FLOW_OUT)/logs:
	@mkdir -p $@

define m512_stage
$(M512_FLOW_OUT)/$(1).stamp: $(2) FORCE | $(M512_FLOW_OUT)/logs
	@$(STAMP) $$@ $(2) flow/$(3).tcl $(4) $(wildcard $(FLOW_HOOKS)/$(or $(5),$(3)).tcl) $(LAYOUT_COMMON) $(M512_SETTINGS) \
	  $(M512_LEF_FILES) $(M512_SLOW_LIB_FILES) $(M512_FAST_LIB_FILES) "$(LAYOUT_VERSION)"

$(M512_FLOW_OUT)/$(1).odb: $(M512_FLOW_OUT)/$(1).stamp
	@$$(call run_layout,$(M512_ENTRY),$(1),$(2),$(M512_FLOW_OUT),FLOW_SCRIPT=flow/$(3).tcl $(M512_VIEWS))
endef

$(eval $(call m512_stage,2_1_floorplan,$(M512_SYNTH),m512_floorplan,,floorplan))
$(eval $(call m512_stage,2_2_power_grid,$(M512_FLOW_OUT)/2_1_floorplan.odb,power_grid))
$(eval $(call m512_stage,2_3_scan_swap,$(M512_FLOW_OUT)/2_2_power_grid.odb,scan_swap))
$(eval $(call m512_stage,3_1_global_place,$(M512_FLOW_OUT)/2_3_scan_swap.odb,m512_global_place,flow/m512_scan_stitch.tcl,global_place))
$(eval $(call m512_stage,3_2_detail_place,$(M512_FLOW_OUT)/3_1_global_place.odb,detail_place))
$(eval $(call m512_stage,4_1_cts,$(M512_FLOW_OUT)/3_2_detail_place.odb,cts))
$(eval $(call m512_stage,5_1_global_route,$(M512_FLOW_OUT)/4_1_cts.odb,global_route))
$(eval $(call m512_stage,5_2_detail_route,$(M512_FLOW_OUT)/5_1_global_route.odb,detail_route))
$(eval $(call m512_stage,6_1_final,$(M512_FLOW_OUT)/5_2_detail_route.odb,final))

m512-floorplan: $(M512_FLOW_OUT)/2_2_power_grid.odb
m512-place: $(M512_PLACED).odb
m512-cts: $(M512_FLOW_OUT)/4_1_cts.odb
m512-global-route: $(M512_FLOW_OUT)/5_1_global_route.odb
m512-final: $(M512_FINAL).odb

# GDS
$(M512_FINAL).gds: $(M512_FINAL).odb scripts/gds_merge.py
	@echo "m512 gds: klayout, log in $(M512_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(M512_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(M512_LEF_FILES)" -rd "gds=$(M512_GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt > $(M512_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; \
	  grep 'GDS MERGE' $(M512_FLOW_OUT)/logs/gds.log; exit $$status

m512-gds m512: $(M512_FINAL).gds

# PICTURES
# The placed layout, the global route and the final layout, where they are built.
m512-images: private LEF_FILES := $(M512_LEF_FILES)
m512-images: $(M512_PLACED).odb
	$(call run_image,$(M512_PLACED).def,$(M512_OUT)/placed.png)
	$(if $(wildcard $(M512_FLOW_OUT)/5_1_global_route.def),$(call run_image,$(M512_FLOW_OUT)/5_1_global_route.def,$(M512_OUT)/global_route.png))
	$(if $(wildcard $(M512_FINAL).def),$(call run_image,$(M512_FINAL).def,$(M512_OUT)/routed.png))

# FUNCTION AND EARLY CHECKS
# The bench runs on the derivative's RTL; coverage and mutants take longer and run apart.
M512_BENCH_CHECKS ?= lock,design,bench
M512_MUTANT_CHECKS ?= coverage,mutants

m512-bench:
	signoff run $(M512_CONFIG) -j $(THREADS) --only $(M512_BENCH_CHECKS) --out $(M512_OUT)/signoff_fn

m512-mutants:
	signoff run $(M512_CONFIG) -j $(THREADS) --only $(M512_MUTANT_CHECKS) --out $(M512_OUT)/signoff_mutants

m512-early: $(M512_PLACED).odb
	signoff run $(M512_CONFIG) -j $(THREADS) --early $(M512_PLACED).def --out $(M512_OUT)/signoff_early

# EQUIVALENCE
# The placed netlist against the derivative's RTL, with its own synthesis's stages as hints.
m512-equivalence: private FLOW_OUT := $(M512_OUT)
m512-equivalence: private RTL_FILES := $(M512_RTL_FILES)
m512-equivalence: private SLOW_LIB_FILES := $(M512_SLOW_LIB_FILES)
m512-equivalence: $(M512_PLACED).odb
	$(call run_equivalence,$(M512_PLACED).v)

# ENDPOINT SLACKS
# Setup at the slow corner and hold at the fast one, by path class, on the placed layout with ideal clocks and
# estimated wires, after the clock tree and at global route with the tree's latencies, as far as each is built.
M512_CLASSES := $(M512_OUT)/classes

m512-slacks: private SLOW_LIB_FILES := $(M512_SLOW_LIB_FILES)
m512-slacks: private FAST_LIB_FILES := $(M512_FAST_LIB_FILES)
m512-slacks: $(M512_PLACED).odb
	@rm -rf $(M512_CLASSES) && mkdir -p $(M512_CLASSES)
	$(call run_endpoint_slacks,$(M512_PLACED).odb,,$(FUNC_SDC),$(M512_CLASSES)/placed_func.tsv)
	$(if $(wildcard $(M512_FLOW_OUT)/4_1_cts.odb),$(call run_endpoint_slacks,$(M512_FLOW_OUT)/4_1_cts.odb,,$(FUNC_SDC),$(M512_CLASSES)/cts_func.tsv,1))
	$(if $(wildcard $(M512_FLOW_OUT)/5_1_global_route.odb),$(call run_endpoint_slacks,$(M512_FLOW_OUT)/5_1_global_route.odb,,$(FUNC_SDC),$(M512_CLASSES)/global_route_func.tsv,1))
	@tables=; for stage in placed cts global_route; do \
	  [ -f $(M512_CLASSES)/$${stage}_func.tsv ] && tables="$$tables $${stage//_/-}=$(M512_CLASSES)/$${stage}_func.tsv"; \
	done; python3 scripts/path_classes.py $$tables > $(M512_CLASSES)/classes.rst
	@cat $(M512_CLASSES)/classes.rst

# LAYOUT DIGEST
m512-layout-digest:
	python3 scripts/layout_digest.py $(M512_FINAL).def $(M512_FINAL).v $(M512_FINAL).gds > $(M512_OUT)/layout_digest.txt
	@cat $(M512_OUT)/layout_digest.txt
