# OWN CHECKS OF THE ECO REVISION
# Each check rebuilds nothing and logs under build/eco/checks, apart from the base's logs. eco-own-checks brings the
# ECO layout up to date first, runs every check and fails if any of them fails.
ECO_CHECKS := $(ECO_OUT)/checks
ECO_LIMITS := signoff/sultana_mdu_eco.limits.toml
ECO_OWN_CHECKS := eco-check-changes eco-check-layout eco-check-clock eco-reset-xcheck eco-scan-sim eco-check-grid

.PHONY: eco-own-checks eco-frozen-except $(ECO_OWN_CHECKS)

$(ECO_CHECKS)/logs:
	@mkdir -p $@

eco-own-checks: $(ECO_FINAL).odb
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

define need_file
@test -f $(2) || { echo "$(1): no $(2), run make $(3)"; exit 1; }
endef

# FLOORPLAN AND CLOCK
# The clock check reads the ECO's own extraction. The new registers sit on the spare leaves, which may then drive up
# to the fanout limit, so the spare leaf figures are lower than the base's.
eco-check-layout: private FLOW_OUT := $(ECO_CHECKS)
eco-check-layout: export LEAF_SINKS_LIMIT := 8
eco-check-layout: private LIMITS := $(ECO_LIMITS)
eco-check-layout: | $(ECO_CHECKS)/logs
	$(call need_file,$@,$(ECO_FINAL).odb,eco-layout)
	$(call run_check,$(ECO_FINAL).odb)

eco-check-clock: private FLOW_OUT := $(ECO_CHECKS)
eco-check-clock: export LEAF_SINKS_LIMIT := 8
eco-check-clock: | $(ECO_CHECKS)/logs
	$(call need_file,$@,$(ECO_FINAL).odb,eco-layout)
	$(call need_file,$@,$(ECO_FINAL).spef,eco-layout)
	$(call run_clock_check,$(ECO_FINAL).odb,$(ECO_FINAL).spef)

# RESET AND SCAN
eco-reset-xcheck: private SIMULATION_OUT := $(ECO_CHECKS)
eco-reset-xcheck: | $(ECO_CHECKS)/logs
	$(call need_file,$@,$(ECO_SRC)/ready,eco-src)
	$(call need_file,$@,$(ECO_SYNTH),eco-synth)
	$(call reset_xcheck,rtl,$(ECO_RTL_FILES))
	$(call reset_xcheck,netlist,$(ECO_SYNTH))

eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FINAL).v SIMULATION_OUT=$(ECO_CHECKS)

# FROZEN GRID
# The sign-off command's frozen check holds TopMetal1 only, since signals also use Metal5. This compares the
# supplies' Metal5 shapes and every via to Metal5 with the base layout.
ECO_GRID_DEF ?= $(ECO_FINAL).def
ECO_GRID_LOG ?= $(ECO_CHECKS)/check_grid.log

eco-check-grid:
	@mkdir -p $(dir $(ECO_GRID_LOG))
	@echo "eco-check-grid: $(FINAL).def against $(ECO_GRID_DEF), log in $(ECO_GRID_LOG)"
	@tclsh scripts/check_grid.tcl $(FINAL).def $(ECO_GRID_DEF) 2>&1 | tee $(ECO_GRID_LOG); exit $${PIPESTATUS[0]}

# A copy of the ECO layout with its first Metal5 strap one row (3.78 um) further north, which the grid check must
# fail: make eco-check-grid ECO_GRID_DEF=build/grid_check/moved_strap.def ECO_GRID_LOG=build/grid_check/check_grid.log
GRID_CHECK_OUT := build/grid_check

$(GRID_CHECK_OUT)/moved_strap.def: FORCE
	$(call need_file,$@,$(ECO_FINAL).def,eco-layout)
	@mkdir -p $(@D)
	@awk '/^SPECIALNETS/ { special = 1 } \
	  special && !moved && $$2 == "Metal5" && $$6 == "STRIPE" && $$9 ~ /^[0-9]+$$/ && $$13 ~ /^[0-9]+$$/ { \
	    print "moved: " $$0 > "/dev/stderr"; $$9 += 3780; $$13 += 3780; moved = 1 } \
	  { print }' $(ECO_FINAL).def > $@

# CHANGED CELLS
# Each functional change may add or move at most 400 cells, and every removed or moved base cell must stand in the
# frozen table's except list, as the generator writes it from the same run.
ECO_CHANGES := $(ECO_FLOW_OUT)/eco_changes.tsv

eco-check-changes:
	$(call need_file,$@,$(ECO_CHANGES),eco-layout)
	@python3 eco/count_changes.py $(ECO_CHANGES)
	@python3 eco/frozen_except.py --check $(ECO_CHANGES) signoff/sultana_mdu_eco.toml

# Writes the except list from the last ECO run; the result is committed.
eco-frozen-except:
	$(call need_file,$@,$(ECO_CHANGES),eco-layout)
	@python3 eco/frozen_except.py $(ECO_CHANGES) signoff/sultana_mdu_eco.toml

