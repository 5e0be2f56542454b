# INTEGRATION TRIAL CHECKS
# The top's own checks of the block in place: flat timing against the Liberty view, the neighbors' clock against the
# block's port registers, the block's drop when fed from TopMetal2 alone, and access to every pin. They read the
# top's final layout and its extraction as sign-off extracts it (make trial-parasitics), the block's hand-off netlist
# and parasitics, and the block's power and ideal drop from its sign-off run, kept by make trial-block-run, so that
# none of them reads a folder that a sign-off run empties.
TRIAL_CHECKS_OUT ?= build/trial_checks
TRIAL_TOP ?= sultana_mdu_trial
TRIAL_FLOW ?= build/trial/flow
TRIAL_BLOCK_VIEWS ?= build/views/sultana_mdu
TRIAL_CHECK_THREADS ?= 4

TRIAL_NETLIST ?= $(TRIAL_FLOW)/6_1_final.v
TRIAL_SPEF_DIR ?= build/trial/parasitics
TRIAL_DEF ?= $(TRIAL_FLOW)/6_1_final.def
TRIAL_DRC_REPORT ?= $(TRIAL_FLOW)/5_2_detail_route.drc.rpt
TRIAL_SDC_func ?= constraints/trial_func.sdc
TRIAL_SDC_shift ?= constraints/trial_shift.sdc
BLOCK_NETLIST ?= $(TRIAL_BLOCK_VIEWS)/sultana_mdu.v
BLOCK_DEF ?= $(FLOW_OUT)/6_1_final.def

# THE BLOCK'S SIGN-OFF FIGURES
# Its power by instance and its drop with ideal supplies, from a passing sign-off run of the base in BLOCK_SIGNOFF.
BLOCK_SIGNOFF ?= build/signoff/sultana_mdu
TRIAL_BLOCK_RUN ?= build/trial/block_run
BLOCK_POWER ?= $(TRIAL_BLOCK_RUN)/instances.tsv

.PHONY: trial-block-run
trial-block-run:
	@grep -q '"verdict": *"PASS"' $(BLOCK_SIGNOFF)/report.json \
	  || { echo "trial-block-run: $(BLOCK_SIGNOFF)/report.json is no passing sign-off run of the block"; exit 1; }
	@rm -rf $(TRIAL_BLOCK_RUN) && mkdir -p $(TRIAL_BLOCK_RUN)/ir
	@cp $(BLOCK_SIGNOFF)/power/instances.tsv $(TRIAL_BLOCK_RUN)/
	@cp $(BLOCK_SIGNOFF)/ir/VDD.log $(BLOCK_SIGNOFF)/ir/VSS.log $(TRIAL_BLOCK_RUN)/ir/
	@sha256sum $(BLOCK_SIGNOFF)/report.json > $(TRIAL_BLOCK_RUN)/source.sha256
	@echo "trial-block-run: the block's power and ideal drop from $(BLOCK_SIGNOFF)"

TRIAL_CORNER_slow := slow_1p08V_125C
TRIAL_CORNER_fast := fast_1p32V_m40C
TRIAL_LIBS_slow = $(SLOW_LIB_FILES)
TRIAL_LIBS_fast = $(FAST_LIB_FILES)
block_view_lib = $(TRIAL_BLOCK_VIEWS)/sultana_mdu_$(if $(filter shift,$(1)),shift_)$(2).lib
top_spef = $(TRIAL_SPEF_DIR)/$(TRIAL_TOP)_$(1).spef
block_spef = $(TRIAL_BLOCK_VIEWS)/sultana_mdu_$(1).spef

TRIAL_OWN_CHECKS := trial-flat-timing trial-check-clock trial-block-drop trial-pin-access trial-antenna trial-budgets

.PHONY: trial-own-checks $(TRIAL_OWN_CHECKS)

# Every check runs, and the target fails if any of them fails.
trial-own-checks:
	@status=0; \
	for check in $(TRIAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

$(TRIAL_CHECKS_OUT)/timing $(TRIAL_CHECKS_OUT)/clock $(TRIAL_CHECKS_OUT)/drop $(TRIAL_CHECKS_OUT)/pins:
	@mkdir -p $@

# FLAT TIMING
# Both modes at both corners, each corner in a session of its own, because with several corners loaded the fast
# results can take the slow delays. The flat runs are timed in sta, because openroad's hierarchical link drops the
# top's parasitics on every net that crosses into the block. A view run comes before the flat run of its mode and
# corner, which takes the view run's reference register for the top's port budgets. The two corners of a mode run
# side by side.

# $(1) view or flat, $(2) mode, $(3) slow or fast
define trial_timing_session
FLAT_WAY=$(1) FLAT_MODE=$(2) FLAT_ROLE=$(3) FLAT_CORNER=$(TRIAL_CORNER_$(3)) FLAT_OUT=$(TRIAL_CHECKS_OUT)/timing \
  TRIAL_TOP=$(TRIAL_TOP) LIB_FILES="$(TRIAL_LIBS_$(3))" TOP_NETLIST=$(TRIAL_NETLIST) \
  TOP_SPEF=$(call top_spef,$(3)) TOP_SDC=$(TRIAL_SDC_$(2)) \
  BLOCK_LIB=$(call block_view_lib,$(2),$(3)) BLOCK_NETLIST=$(BLOCK_NETLIST) \
  BLOCK_SPEF=$(call block_spef,$(3)) \
  sta -no_splash -threads $(TRIAL_CHECK_THREADS) -exit scripts/trial_flat_timing.tcl \
  > $(TRIAL_CHECKS_OUT)/timing/$(1)_$(2)_$(3).log 2>&1 \
  || { echo "trial-flat-timing: the $(1) run of $(2) $(3) failed:"; \
       grep -E '^Error' $(TRIAL_CHECKS_OUT)/timing/$(1)_$(2)_$(3).log; }
endef

trial-flat-timing: | $(TRIAL_CHECKS_OUT)/timing
	@rm -f $(TRIAL_CHECKS_OUT)/timing/*.tsv $(TRIAL_CHECKS_OUT)/timing/reference_*.txt
	@echo "trial-flat-timing: 8 sessions, logs in $(TRIAL_CHECKS_OUT)/timing"
	@$(foreach mode,func shift,$(foreach role,slow fast,\
	  { $(call trial_timing_session,view,$(mode),$(role)); $(call trial_timing_session,flat,$(mode),$(role)); } & ) wait;)
	@python3 scripts/trial_flat_compare.py $(TRIAL_CHECKS_OUT)/timing --tsv $(TRIAL_CHECKS_OUT)/flat_timing.tsv \
	  --table $(TRIAL_CHECKS_OUT)/flat_timing.txt | tee $(TRIAL_CHECKS_OUT)/flat_timing.log; exit $${PIPESTATUS[0]}

# NEIGHBORS' CLOCK
# $(1) slow or fast
define trial_clock_session
CLOCK_ROLE=$(1) CLOCK_CORNER=$(TRIAL_CORNER_$(1)) CLOCK_OUT=$(TRIAL_CHECKS_OUT)/clock TRIAL_TOP=$(TRIAL_TOP) \
  LIB_FILES="$(TRIAL_LIBS_$(1))" TOP_NETLIST=$(TRIAL_NETLIST) TOP_SPEF=$(call top_spef,$(1)) \
  TOP_SDC=$(TRIAL_SDC_func) BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SPEF=$(call block_spef,$(1)) \
  sta -no_splash -threads $(TRIAL_CHECK_THREADS) -exit scripts/trial_clock_report.tcl \
  > $(TRIAL_CHECKS_OUT)/clock/clock_$(1).log 2>&1; \
grep -E '^(CLOCK|FAIL|Error)' $(TRIAL_CHECKS_OUT)/clock/clock_$(1).log; \
grep -q '^CLOCK $(1) PASS' $(TRIAL_CHECKS_OUT)/clock/clock_$(1).log || status=1;
endef

trial-check-clock: | $(TRIAL_CHECKS_OUT)/clock
	@rm -f $(TRIAL_CHECKS_OUT)/clock/*
	@status=0; \
	$(call trial_clock_session,slow) \
	$(call trial_clock_session,fast) \
	if [ $$status -eq 0 ]; then echo "TRIAL CLOCK CHECK PASS"; else echo "TRIAL CLOCK CHECK FAIL"; fi; exit $$status

# BLOCK DROP FROM TOPMETAL2
# The block's final layout fed only at the TopVia2 points of the top's grid, read from the top's final DEF, or from
# the chip's pitch before that DEF exists, at the power of the sustained workload.
TRIAL_SUPPLY_VOLTS := 1.2
BLOCK_DROP_SHARE_PCT := 0.5
# The first VDD strap of the top's grid stands 39.96 um above the block's origin.
TRIAL_PITCH_OFFSET ?= 39.96

trial-block-drop: | $(TRIAL_CHECKS_OUT)/drop
	@rm -f $(TRIAL_CHECKS_OUT)/drop/*
	@if [ -f $(TRIAL_DEF) ]; then \
	  echo "trial-block-drop: TopVia2 points from $(TRIAL_DEF)"; \
	  DROP_STEP=sources DROP_OUT=$(TRIAL_CHECKS_OUT)/drop TOP_DEF=$(TRIAL_DEF) \
	    BLOCK_LEF=$(TRIAL_BLOCK_VIEWS)/sultana_mdu.lef BLOCK_MASTER=sultana_mdu \
	    openroad -no_splash -exit scripts/trial_block_drop.tcl \
	    > $(TRIAL_CHECKS_OUT)/drop/sources.log 2>&1 || { grep -E '^Error' $(TRIAL_CHECKS_OUT)/drop/sources.log; \
	    echo "TRIAL BLOCK DROP FAIL"; exit 1; }; \
	  grep '^DROP' $(TRIAL_CHECKS_OUT)/drop/sources.log; \
	  sources=$(TRIAL_CHECKS_OUT)/drop/sources.tsv; \
	else \
	  echo "trial-block-drop: no $(TRIAL_DEF), TopVia2 points from the chip's pitch"; sources=pitch; \
	fi; \
	DROP_STEP=drop DROP_OUT=$(TRIAL_CHECKS_OUT)/drop BLOCK_DEF=$(BLOCK_DEF) SOURCES=$$sources \
	  PITCH_OFFSET=$(TRIAL_PITCH_OFFSET) POWER_TSV=$(BLOCK_POWER) IDEAL_IR=$(TRIAL_BLOCK_RUN)/ir \
	  SUPPLY_VOLTS=$(TRIAL_SUPPLY_VOLTS) SHARE_PCT=$(BLOCK_DROP_SHARE_PCT) \
	  openroad -no_splash -threads $(TRIAL_CHECK_THREADS) -exit scripts/trial_block_drop.tcl \
	  > $(TRIAL_CHECKS_OUT)/drop/drop.log 2>&1; \
	grep -E '^(DROP|FAIL|Error|TRIAL)' $(TRIAL_CHECKS_OUT)/drop/drop.log; \
	grep -q '^TRIAL BLOCK DROP PASS' $(TRIAL_CHECKS_OUT)/drop/drop.log \
	  || { grep -q '^TRIAL BLOCK DROP FAIL' $(TRIAL_CHECKS_OUT)/drop/drop.log \
	       || echo "TRIAL BLOCK DROP FAIL"; exit 1; }

# PIN ACCESS
TRIAL_MARKER_MARGIN_UM := 10

trial-pin-access: | $(TRIAL_CHECKS_OUT)/pins
	@test -f $(TRIAL_DEF) \
	  || { echo "trial-pin-access: no routed top $(TRIAL_DEF)"; echo "TRIAL PIN ACCESS FAIL"; exit 1; }
	@openroad -python -no_splash -exit scripts/trial_pin_access.py --def $(TRIAL_DEF) \
	  $(addprefix --lef ,$(LEF_FILES) $(TRIAL_BLOCK_VIEWS)/sultana_mdu.lef) --master sultana_mdu \
	  --drc $(TRIAL_DRC_REPORT) --margin $(TRIAL_MARKER_MARGIN_UM) --report $(TRIAL_CHECKS_OUT)/pins/pin_access.txt \
	  > $(TRIAL_CHECKS_OUT)/pins/pin_access.log 2>&1; status=$$?; \
	grep -E '^(PIN|FAIL|TRIAL)|Error' $(TRIAL_CHECKS_OUT)/pins/pin_access.log; \
	[ $$status -eq 0 ] && grep -q '^TRIAL PIN ACCESS PASS' $(TRIAL_CHECKS_OUT)/pins/pin_access.log \
	  || { grep -q '^TRIAL PIN ACCESS FAIL' $(TRIAL_CHECKS_OUT)/pins/pin_access.log \
	       || echo "TRIAL PIN ACCESS FAIL"; exit 1; }

# ANTENNAS ACROSS THE BLOCK'S EDGE
# Sign-off's antenna check and the kit's deck count a gate as protected by a driver that only a higher metal joins,
# so nets across the block's edge can break the rule in the GDS while both pass. The kit's antenna deck is run on the
# top's merged GDS with that allowance taken out, and with a diode counted only where the net's own diode area stands:
# the deck is rewritten so at run time, in the check's folder. Any marker fails. It takes about 17 minutes.
TRIAL_GDS ?= $(TRIAL_FLOW)/6_1_final.gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

trial-antenna:
	@mkdir -p $(TRIAL_CHECKS_OUT)/antenna && rm -f $(TRIAL_CHECKS_OUT)/antenna/*
	@test -f $(TRIAL_GDS) || { echo "trial-antenna: no GDS $(TRIAL_GDS)"; echo "TRIAL ANTENNA FAIL"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc \
	  > $(TRIAL_CHECKS_OUT)/antenna/strict.drc
	@test $$(grep -c "area(d) > 0.16 ? 0 :" $(TRIAL_CHECKS_OUT)/antenna/strict.drc) -ge 1 \
	  || { echo "trial-antenna: the kit's antenna deck no longer has the lines that the check rewrites"; \
	       echo "TRIAL ANTENNA FAIL"; exit 1; }
	@echo "trial-antenna: the strict antenna deck on $(TRIAL_GDS), log in $(TRIAL_CHECKS_OUT)/antenna/antenna.log"
	@klayout -b -r $(TRIAL_CHECKS_OUT)/antenna/strict.drc -rd input=$(abspath $(TRIAL_GDS)) -rd topcell=$(TRIAL_TOP) \
	  -rd report=$(abspath $(TRIAL_CHECKS_OUT))/antenna/antenna.lyrdb > $(TRIAL_CHECKS_OUT)/antenna/antenna.log 2>&1 \
	  || { tail -5 $(TRIAL_CHECKS_OUT)/antenna/antenna.log; echo "TRIAL ANTENNA FAIL"; exit 1; }
	@python3 scripts/antenna_markers.py $(TRIAL_CHECKS_OUT)/antenna/antenna.lyrdb

# BUDGETS AS USED
# Each boundary class's share of its port budget on the neighbors' side, at the slow corner in func, by the view. It
# fails when any class takes more than its budget. L is the block's mean latency over all its registers from its clock
# pin, by make trial-block-latency.
BLOCK_MEAN_LATENCY_SLOW ?= 1.334

.PHONY: trial-budgets
trial-budgets: | $(TRIAL_CHECKS_OUT)/timing
	@mkdir -p $(TRIAL_CHECKS_OUT)/budgets
	@BUDGET_PERIOD=8.333 BLOCK_MEAN_LATENCY=$(BLOCK_MEAN_LATENCY_SLOW) FLAT_WAY=view FLAT_MODE=func FLAT_ROLE=slow \
	  FLAT_CORNER=$(TRIAL_CORNER_slow) FLAT_OUT=$(TRIAL_CHECKS_OUT)/budgets TRIAL_TOP=$(TRIAL_TOP) \
	  LIB_FILES="$(TRIAL_LIBS_slow)" TOP_NETLIST=$(TRIAL_NETLIST) TOP_SPEF=$(call top_spef,slow) \
	  TOP_SDC=$(TRIAL_SDC_func) BLOCK_LIB=$(call block_view_lib,func,slow) \
	  sta -no_splash -threads $(TRIAL_CHECK_THREADS) -exit scripts/trial_budgets.tcl \
	  > $(TRIAL_CHECKS_OUT)/budgets/budgets.log 2>&1; status=$$?; \
	  grep -E '^(BUDGET|Error)' $(TRIAL_CHECKS_OUT)/budgets/budgets.log; \
	  grep -q '^TRIAL BUDGETS PASS' $(TRIAL_CHECKS_OUT)/budgets/budgets.log && test $$status -eq 0 \
	    || { echo "TRIAL BUDGETS FAIL"; exit 1; }
	@echo "TRIAL BUDGETS PASS"
