# COMPACT ECO REVISION
# Both changes on the routed compact by metal and vias alone. The patched sources are the ECO revision's; the
# synthesis allows only the spare cells' functions, and a script maps the change onto the compact's spares.
COMPACT_ECO_OUT := build/compact_eco
COMPACT_ECO_SYNTH_OUT := $(COMPACT_ECO_OUT)/synth
COMPACT_ECO_SYNTH := $(COMPACT_ECO_OUT)/synth.v
COMPACT_ECO_FLOW_OUT := $(COMPACT_ECO_OUT)/flow
COMPACT_ECO_FINAL := $(COMPACT_ECO_FLOW_OUT)/6_1_final
COMPACT_ECO_LIMITS := signoff/sultana_mdu_compact_eco.limits.toml

# The spare gates' masters, the tie cells and the plain flop that the layout swaps for its scan twin. NAND3 and MUX2
# stand in every second cluster only, so the change is built without them and never waits on a far one.
SPARE_SYNTH_CELLS := $(filter-out sg13g2_dlygate% sg13g2_antenna% sg13g2_nand3% sg13g2_mux2%,\
  $(shell echo 'source flow/spares.tcl; puts [concat [dict keys $$spare_gates] {*}$$spare_turns]' | tclsh)) \
  sg13g2_tielo sg13g2_tiehi sg13g2_dfrbpq_1

.PHONY: compact-eco-synth compact-eco-layout compact-eco-gds compact-eco-image compact-eco-bench

$(COMPACT_ECO_OUT)/synth.stamp: $(ECO_SRC)/ready FORCE
	@mkdir -p $(COMPACT_ECO_OUT)
	@$(STAMP) $@ tools/synth.tcl flow/spares.tcl $(ECO_RTL_FILES) $(FUNC_SDC) $(LEF_FILES) $(SLOW_LIB_FILES) \
	  "$(SYNTHESIS_VERSION)" "$(SPARE_SYNTH_CELLS)"

$(COMPACT_ECO_SYNTH): $(COMPACT_ECO_OUT)/synth.stamp
	$(run_compact_eco_synthesis)

compact-eco-synth: $(COMPACT_ECO_SYNTH)

$(COMPACT_ECO_OUT)/layout.stamp: $(COMPACT_ECO_SYNTH) $(COMPACT_FINAL).odb FORCE
	@$(STAMP) $@ $(COMPACT_ECO_SYNTH) $(COMPACT_FINAL).odb eco/read_netlist.tcl eco/signatures.tcl eco/compact_metal.tcl \
	  flow/scan_chains.tcl $(LAYOUT_COMMON) $(COMPACT_SETTINGS) "$(LAYOUT_VERSION)"

$(COMPACT_ECO_FINAL).odb: $(COMPACT_ECO_OUT)/layout.stamp
	$(run_compact_metal_eco)

compact-eco-layout: $(COMPACT_ECO_FINAL).odb

$(COMPACT_ECO_FINAL).gds: $(COMPACT_ECO_FINAL).odb scripts/gds_merge.py
	@echo "compact eco gds: klayout, log in $(COMPACT_ECO_FLOW_OUT)/logs/gds.log"
	@klayout -zz -r scripts/gds_merge.py -rd def_file=$(COMPACT_ECO_FINAL).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd "lefs=$(LEF_FILES)" -rd "gds=$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(COMPACT_ECO_FLOW_OUT)/logs/gds.log 2>&1; status=$$?; grep 'GDS MERGE' $(COMPACT_ECO_FLOW_OUT)/logs/gds.log; exit $$status

compact-eco-gds: $(COMPACT_ECO_FINAL).gds

# The revision's function checks run on the ECO revision's patched sources.
COMPACT_ECO_BENCH_CHECKS ?= lock,design,bench

compact-eco-bench: $(ECO_SRC)/ready
	signoff run signoff/sultana_mdu_compact_eco.toml -j $(THREADS) --only $(COMPACT_ECO_BENCH_CHECKS) --out $(COMPACT_ECO_OUT)/signoff_fn

# OWN CHECKS OF THE COMPACT ECO REVISION
# Each check rebuilds nothing and logs under build/compact_eco/checks. compact-eco-own-checks brings the layout up to
# date first, runs every check and fails if any of them fails.
COMPACT_ECO_CHECKS := $(COMPACT_ECO_OUT)/checks
COMPACT_ECO_CHANGES := $(COMPACT_ECO_FLOW_OUT)/eco_changes.tsv
COMPACT_ECO_OWN_CHECKS := compact-eco-check-changes compact-eco-check-layout compact-eco-check-clock \
  compact-eco-check-grid compact-eco-check-xor compact-eco-reset-xcheck compact-eco-scan-sim compact-eco-sram-read-check

.PHONY: compact-eco-own-checks compact-eco-xor-fault spare-map $(COMPACT_ECO_OWN_CHECKS)

$(COMPACT_ECO_CHECKS)/logs:
	@mkdir -p $@

compact-eco-own-checks: $(COMPACT_ECO_FINAL).gds
	@status=0; \
	for check in $(COMPACT_ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# CHANGED CELLS
# Each change may rewire at most 400 cells: the spares that it uses and the dead gates whose inputs it ties.
compact-eco-check-changes:
	$(call need_file,$@,$(COMPACT_ECO_CHANGES),compact-eco-layout)
	@python3 eco/count_spares.py $(COMPACT_ECO_CHANGES)

# FLOORPLAN, LAYOUT AND CLOCK
# The new registers are spare flops that were sinks of the compact's tree already, so the leaf figures are the
# compact's.
compact-eco-check-layout compact-eco-check-clock: private FLOW_OUT := $(COMPACT_ECO_CHECKS)
compact-eco-check-layout: private LIMITS := $(COMPACT_ECO_LIMITS)

compact-eco-check-layout: | $(COMPACT_ECO_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_ECO_FINAL).odb,compact-eco-layout)
	$(call run_check,$(COMPACT_ECO_FINAL).odb,$(COMPACT_ENTRY))

compact-eco-check-clock: | $(COMPACT_ECO_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_ECO_FINAL).odb,compact-eco-layout)
	$(call need_file,$@,$(COMPACT_ECO_FINAL).spef,compact-eco-layout)
	$(call run_clock_check,$(COMPACT_ECO_FINAL).odb,$(COMPACT_ECO_FINAL).spef,$(COMPACT_ENTRY))

# METAL5 GRID
# The supplies' Metal5 shapes and every via to Metal5 against the compact's.
COMPACT_ECO_GRID_DEF ?= $(COMPACT_ECO_FINAL).def

compact-eco-check-grid: | $(COMPACT_ECO_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_FINAL).def,compact-final)
	$(call need_file,$@,$(COMPACT_ECO_GRID_DEF),compact-eco-layout)
	@echo "compact-eco-check-grid: $(COMPACT_FINAL).def against $(COMPACT_ECO_GRID_DEF), log in $(COMPACT_ECO_CHECKS)/check_grid.log"
	@tclsh scripts/check_grid.tcl $(COMPACT_FINAL).def $(COMPACT_ECO_GRID_DEF) 2>&1 | tee $(COMPACT_ECO_CHECKS)/check_grid.log; \
	  exit $${PIPESTATUS[0]}

# GDS XOR
# Every layer under Metal1 must XOR empty between the compact and its ECO revision. The log holds the XOR of every
# layer, so it also lists the metal and via masks that the change alters.
COMPACT_ECO_XOR_GDS ?= $(COMPACT_ECO_FINAL).gds

compact-eco-check-xor: | $(COMPACT_ECO_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_FINAL).gds,compact-gds)
	$(call need_file,$@,$(COMPACT_ECO_XOR_GDS),compact-eco-gds)
	@echo "compact-eco-check-xor: $(COMPACT_FINAL).gds against $(COMPACT_ECO_XOR_GDS), log in $(COMPACT_ECO_CHECKS)/check_gds_xor.log"
	@python3 scripts/check_gds_xor.py $(COMPACT_FINAL).gds $(COMPACT_ECO_XOR_GDS) --top $(DESIGN_TOP) \
	  --report $(COMPACT_ECO_CHECKS)/check_gds_xor.log --threads $(THREADS)

# A copy of the compact with one logic cell moved a site east, which the XOR check must fail on its base layers.
COMPACT_XOR_FAULT := $(COMPACT_ECO_CHECKS)/xor_fault

compact-eco-xor-fault:
	$(call need_file,$@,$(COMPACT_FINAL).gds,compact-gds)
	@mkdir -p $(COMPACT_XOR_FAULT)
	@python3 tests/faults/gds_cell_moved.py $(COMPACT_FINAL).gds $(COMPACT_XOR_FAULT)/cell_moved.gds --top $(DESIGN_TOP)
	@if $(MAKE) --no-print-directory compact-eco-check-xor COMPACT_ECO_XOR_GDS=$(COMPACT_XOR_FAULT)/cell_moved.gds; then \
	  echo "compact-eco-xor-fault: FAIL, the XOR check passed a moved cell"; exit 1; fi
	@grep -q '^GDS XOR: FAIL, [0-9]* base layers compared, [1-9][0-9]* differ' $(COMPACT_ECO_CHECKS)/check_gds_xor.log || \
	  { echo "compact-eco-xor-fault: FAIL, the XOR check failed without naming a base layer"; exit 1; }
	@echo "compact-eco-xor-fault: PASS, the XOR check fails on a moved cell"

# RESET, SCAN AND SRAM READ
# Four-state reset and scan shift through every chain on the routed netlist, and the SRAM read checker with the
# patched RTL, bench and case files.
compact-eco-reset-xcheck: private SIMULATION_OUT := $(COMPACT_ECO_CHECKS)
compact-eco-reset-xcheck: | $(COMPACT_ECO_CHECKS)/logs
	$(call need_file,$@,$(COMPACT_ECO_FINAL).v,compact-eco-layout)
	$(call reset_xcheck,netlist,$(COMPACT_ECO_FINAL).v)

compact-eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(COMPACT_ECO_FINAL).v SIMULATION_OUT=$(COMPACT_ECO_CHECKS)

compact-eco-sram-read-check: $(ECO_SRC)/ready
	@$(MAKE) --no-print-directory sram-read-check SIMULATION_OUT=$(COMPACT_ECO_CHECKS) \
	  SRAM_READ_FILES="$(ECO_RTL_FILES) $(ECO_SRC)/tb/sultana_mdu_tb.sv tb/sram_read_check.sv" \
	  SRAM_READ_ARGS_workload="+test=workload +cases=$(ECO_SRC)/tests/cases" \
	  SRAM_READ_ARGS_reset="+test=reset +cases=$(ECO_SRC)/tests/cases" \
	  SRAM_READ_ARGS_dec_stalls="+test=dec_stalls +seed=3 +cases=$(ECO_SRC)/tests/cases"

# SPARE MAP
# The spares that the revision leaves free, for a later change; the map is committed.
SPARE_MAP := doc/spare_map.tsv

spare-map:
	$(call need_file,$@,$(COMPACT_ECO_FINAL).def,compact-eco-layout)
	@python3 scripts/spare_map.py $(COMPACT_ECO_FINAL).def --output $(SPARE_MAP)

# PICTURES
# The used spares, the tied dead gates and the wires of their nets, with the macros.
compact-eco-image: export IMAGE_CHANGES := $(COMPACT_ECO_CHANGES)
compact-eco-image: $(COMPACT_ECO_FINAL).odb
	$(call run_image,$(COMPACT_ECO_FINAL).def,$(COMPACT_ECO_FLOW_OUT)/changes.png)
