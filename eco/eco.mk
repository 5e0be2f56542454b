# ECO SOURCES
# The ECO revision's sources are a copy of rtl/, tb/, model/ and tests/ with the patches of eco/ applied, and its case
# files are written by the patched generator. The copy is rebuilt only when a source or a patch changes.
ECO_OUT ?= build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES ?= eco/rtl.patch $(wildcard eco/bench.patch)
ECO_BASE_SOURCES := $(sort $(shell find rtl tb model tests -type f -not -path 'tests/cases/*' -not -name '*.pyc'))

.PHONY: eco-src

$(ECO_OUT)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_BASE_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/ready: $(ECO_OUT)/src.stamp
	@echo "eco-src: patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch_file || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	@python3 -B $(ECO_SRC)/tests/gen_cases.py --output $(ECO_SRC)/tests/cases > $(ECO_OUT)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gen_cases.log; exit 1; }
	@touch $@

eco-src: $(ECO_SRC)/ready

# ECO FUNCTION CHECKS
.PHONY: eco-bench

ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

eco-bench: $(ECO_SRC)/ready
	signoff run signoff/sultana_mdu_eco.toml -j $(THREADS) --only $(ECO_BENCH_CHECKS) --out $(ECO_OUT)/signoff_fn

# ECO SYNTHESIS
# The patched RTL is synthesized with the base settings. Its netlist is the reference for the cones that the ECO
# copies into the routed database, and the sign-off configuration's synthesized netlist.
include tools/eco.mk

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_OUT := $(ECO_OUT)/synth
ECO_SYNTH := $(ECO_OUT)/synth.v
ECO_FLOW_OUT := $(ECO_OUT)/flow
ECO_FINAL := $(ECO_FLOW_OUT)/6_1_final

.PHONY: eco-synth eco-layout eco-gds eco-image eco-equivalence

$(ECO_OUT)/synth.stamp: $(ECO_SRC)/ready FORCE
	@$(STAMP) $@ tools/synth.tcl $(ECO_RTL_FILES) $(FUNC_SDC) $(LEF_FILES) $(SLOW_LIB_FILES) "$(SYNTHESIS_VERSION)"

$(ECO_SYNTH): $(ECO_OUT)/synth.stamp
	$(run_eco_synthesis)

eco-synth: $(ECO_SYNTH)

# ECO LAYOUT
$(ECO_OUT)/layout.stamp: $(ECO_SYNTH) $(FINAL).odb FORCE
	@$(STAMP) $@ $(ECO_SYNTH) $(FINAL).odb eco/read_netlist.tcl eco/signatures.tcl eco/eco.tcl $(LAYOUT_COMMON) "$(LAYOUT_VERSION)"

$(ECO_FINAL).odb: $(ECO_OUT)/layout.stamp
	$(run_eco_layout)

eco-layout: $(ECO_FINAL).odb

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/gds_merge.py
	@echo "eco gds: klayout, log in $(ECO_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(ECO_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(ECO_FLOW_OUT)/logs/gds.log; exit $$status

eco-gds: $(ECO_FINAL).gds

# The picture keeps the macros and the cells that the ECO added, moved, resized or removed in place.
eco-image: export IMAGE_CHANGES := $(ECO_FLOW_OUT)/eco_changes.tsv
eco-image: $(ECO_FINAL).odb
	$(call run_image,$(ECO_FINAL).def,$(ECO_FLOW_OUT)/changes.png)

# ECO EQUIVALENCE
# The base rule runs on the ECO's final netlist against the patched RTL, with the ECO synthesis's stages as hints.
# The settings are private, so that the base stages that the final netlist depends on keep their own.
eco-equivalence: private FLOW_OUT := $(ECO_SYNTH_OUT)
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_FINAL).odb
	$(call run_equivalence,$(ECO_FINAL).v)

# ECO OWN CHECKS
include eco/checks.mk
