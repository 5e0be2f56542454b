# HAND-OFF VIEWS
# Each revision gets its GDS, abstract, netlist and SPEF, Liberty at three corners and SDC for both modes, from its
# final database. The cell of every revision and derivative is still sultana_mdu.
VIEWS_OUT := build/views
VIEWS_CHECK_OUT := build/views_check
VIEW_THREADS ?= 4
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)
# The func views keep the plain corner names, which the integration notes use.
view_liberty = $(DESIGN_TOP)_$(if $(filter-out func,$(1)),$(1)_)$(2).lib
VIEW_FILES := $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_liberty,$(mode),$(corner)))) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc)

TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(call first_view,$(SRAM_DIR)/lib,$(PLATFORM_DIR)/lib,$(macro)_typ_1p20V_25C.lib))
export TYP_LIB_FILES

# Sign-off extracts once with these rules and reads the result at max RC for the slow corner and at min RC for the
# fast one, through the capacitance unit alone.
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_C_UNITS := slow 1.12 typ 1 fast 0.88

.PHONY: views views-base views-eco views-compact views-compact-eco views-lp views-fast views-m512 views-check \
        views-check-lp views-check-fast views-check-m512

views: views-base views-eco views-compact views-compact-eco views-lp views-fast views-m512

views-base: $(FINAL).gds
	$(call write_revision_views,sultana_mdu,$(FINAL))

views-eco: $(ECO_FINAL).gds
	$(call write_revision_views,sultana_mdu_eco,$(ECO_FINAL))

views-compact: $(COMPACT_FINAL).gds
	$(call write_revision_views,sultana_mdu_compact,$(COMPACT_FINAL))

views-compact-eco: $(COMPACT_ECO_FINAL).gds
	$(call write_revision_views,sultana_mdu_compact_eco,$(COMPACT_ECO_FINAL))

views-lp: $(LP_FINAL).gds
	$(call write_revision_views,sultana_mdu_lp,$(LP_FINAL))

# The speed grade's func views come from its own constraints.
FAST_VIEW_SDC_FILES := $(FAST_SDC) constraints/shift.sdc

views-fast: $(FAST_FINAL).gds
	$(call write_revision_views,sultana_mdu_fast,$(FAST_FINAL),$(FAST_VIEW_SDC_FILES))

# The memory derivative's views and their check read its own macro views, with the 512x64 bank in place of the
# 256x64. They are private, so that they do not reach the rules that rebuild its layout.
M512_VIEW_TARGETS := views-m512 views-check-m512
$(M512_VIEW_TARGETS): private LEF_FILES := $(M512_LEF_FILES)
$(M512_VIEW_TARGETS): private SLOW_LIB_FILES := $(M512_SLOW_LIB_FILES)
$(M512_VIEW_TARGETS): private FAST_LIB_FILES := $(M512_FAST_LIB_FILES)
$(M512_VIEW_TARGETS): private TYP_LIB_FILES := $(M512_TYP_LIB_FILES)

views-m512: $(M512_FINAL).gds
	$(call write_revision_views,sultana_mdu_m512,$(M512_FINAL))

# The extraction runs in OpenROAD, as sign-off's does, so that each SPEF is the one that sign-off reads. The layout
# tool's own extraction of the same DEF came out 1.4% higher in total capacitance, and up to several percent on a net.
# $(1) revision, $(2) final database without its extension, $(3) constraints of each mode if not the base's
define write_revision_views
@echo "views $(1): $(VIEWS_OUT)/$(1), logs in $(VIEWS_OUT)/$(1)/logs"
@test $(2).gds -nt $(2).def || { echo "views $(1): $(2).gds is older than its DEF"; exit 1; }
@rm -rf $(VIEWS_OUT)/$(1) && mkdir -p $(VIEWS_OUT)/$(1)/logs
@sha256sum $(2).odb $(2).def $(2).gds $(or $(3),$(VIEW_SDC_FILES)) > $(VIEWS_OUT)/$(1)/source.sha256
@cp $(2).gds $(VIEWS_OUT)/$(1)/$(DESIGN_TOP).gds
@VIEW_STEP=parasitics VIEW_REVISION=$(1) VIEW_DIR=$(VIEWS_OUT)/$(1) VIEW_DEF=$(2).def VIEW_RULES=$(EXTRACTION_RULES) \
  VIEW_C_UNITS="$(VIEW_C_UNITS)" openroad -threads $(VIEW_THREADS) -no_splash -exit scripts/write_views.tcl \
  > $(VIEWS_OUT)/$(1)/logs/parasitics.log 2>&1 || { tail -20 $(VIEWS_OUT)/$(1)/logs/parasitics.log; exit 1; }
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(call write_view,$(1),$(2),timing,timing_$(mode)_$(corner),VIEW_MODE=$(mode) VIEW_CORNER=$(corner) $(call view_sdc,$(3)))
))
$(foreach mode,$(VIEW_MODES),$(call write_view,$(1),$(2),constraints,constraints_$(mode),VIEW_MODE=$(mode) $(call view_sdc,$(3)))
)
$(call write_view,$(1),$(2),abstract,abstract)
@cd $(VIEWS_OUT)/$(1) && ls -l $(VIEW_FILES)
endef

# The constraints of each mode for the view scripts, where a revision has its own: $(1) files in VIEW_MODES' order
view_sdc = $(if $(1),$(join $(addsuffix =,$(addprefix VIEW_SDC_,$(VIEW_MODES))),$(1)))

# $(1) revision, $(2) final database without its extension, $(3) step, $(4) log name, $(5) settings of the step
define write_view
@$(call run_views,$(3),$(VIEWS_OUT)/$(1)/logs/$(4).log,\
  $(5) VIEW_REVISION=$(1) VIEW_DIR=$(VIEWS_OUT)/$(1) VIEW_DB=$(2).odb)
endef

# BOUNDARY TIMING
# Each Liberty view in a wrapper against the routed block in the same mode, port by port at each of the three
# corners, then the abstract's pins and blockages and the SDC as the chip reads it. Nothing is rebuilt, and views older
# than their database fail. The block is timed in OpenROAD and the view in OpenSTA, the timer of sign-off. The
# router's timer takes the early arrival of a reference pin for an output's setup check where sign-off takes the late
# one, and so differs from sign-off by up to 0.1 ns at the ports.
# A port passes within 60 ps and is named beyond 20 ps. The view holds an input's net as one capacitance at the pin,
# which slows the driving cell of a long net, by 55 ps on bgo_ready at the slow corner.
VIEW_TOLERANCE_PS := 60
VIEW_FINE_PS := 20
VIEW_CHECK_CORNERS := slow typ fast

views-check:
	$(call check_revision_views,sultana_mdu,$(FINAL))
	$(call check_revision_views,sultana_mdu_eco,$(ECO_FINAL))
	$(call check_revision_views,sultana_mdu_compact,$(COMPACT_FINAL))
	$(call check_revision_views,sultana_mdu_compact_eco,$(COMPACT_ECO_FINAL))
	$(call check_revision_views,sultana_mdu_lp,$(LP_FINAL))
	$(call check_revision_views,sultana_mdu_fast,$(FAST_FINAL),$(FAST_VIEW_SDC_FILES))
	@$(MAKE) --no-print-directory views-check-m512

views-check-lp:
	$(call check_revision_views,sultana_mdu_lp,$(LP_FINAL))

views-check-fast:
	$(call check_revision_views,sultana_mdu_fast,$(FAST_FINAL),$(FAST_VIEW_SDC_FILES))

views-check-m512:
	$(call check_revision_views,sultana_mdu_m512,$(M512_FINAL))

# $(1) revision, $(2) final database without its extension, $(3) mode, $(4) corner, $(5) constraints of each mode if
# not the base's
define time_boundary
@VIEW_STEP=block VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_DIR=$(VIEWS_OUT)/$(1) CHECK_DIR=$(VIEWS_CHECK_OUT)/$(1) $(call view_sdc,$(5)) \
  VIEW_DEF=$(2).def openroad -threads $(VIEW_THREADS) -no_splash -exit scripts/boundary_timing.tcl \
  > $(VIEWS_CHECK_OUT)/$(1)/block_$(3)_$(4).log 2>&1 || { tail -20 $(VIEWS_CHECK_OUT)/$(1)/block_$(3)_$(4).log; exit 1; }
@VIEW_STEP=view VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_DIR=$(VIEWS_OUT)/$(1) CHECK_DIR=$(VIEWS_CHECK_OUT)/$(1) \
  sta -threads $(VIEW_THREADS) -no_splash -exit scripts/boundary_timing.tcl \
  > $(VIEWS_CHECK_OUT)/$(1)/view_$(3)_$(4).log 2>&1 || { tail -20 $(VIEWS_CHECK_OUT)/$(1)/view_$(3)_$(4).log; exit 1; }
endef

# $(1) revision, $(2) final database without its extension, $(3) constraints of each mode if not the base's
define check_revision_views
@echo "views-check $(1): logs in $(VIEWS_CHECK_OUT)/$(1)"
@rm -rf $(VIEWS_CHECK_OUT)/$(1) && mkdir -p $(VIEWS_CHECK_OUT)/$(1)
@cd $(VIEWS_OUT)/$(1) 2>/dev/null && ls $(VIEW_FILES) > /dev/null \
  || { echo "views-check: views of $(1) missing, run make views"; exit 1; }
@sha256sum --check --quiet $(VIEWS_OUT)/$(1)/source.sha256 \
  || { echo "views-check: the views of $(1) are older than its database or constraints, run make views"; exit 1; }
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(call time_boundary,$(1),$(2),$(mode),$(corner),$(3))
))
@python3 scripts/check_views.py --label $(1) --tolerance-ps $(VIEW_TOLERANCE_PS) --fine-ps $(VIEW_FINE_PS) \
  --lef $(VIEWS_OUT)/$(1)/$(DESIGN_TOP).lef \
  --sdc $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/$(DESIGN_TOP)_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
    --ports $(VIEWS_CHECK_OUT)/$(1)/block_$(mode)_$(corner).tsv $(VIEWS_CHECK_OUT)/$(1)/view_$(mode)_$(corner).tsv)) \
  | tee $(VIEWS_CHECK_OUT)/$(1)/check.log; exit $${PIPESTATUS[0]}
endef
