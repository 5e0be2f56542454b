# SYNTHESIS OF THE INTEGRATION TRIAL
# The base synthesis script on the top's own sources, with the block as a cell of its Liberty view.
define run_trial_synthesis
@echo "trial synthesis: gatesyn, log in $(TRIAL_FLOW_OUT)/logs/1_synth.log"
@mkdir -p $(TRIAL_FLOW_OUT)/logs
@FLOW_OUT=$(TRIAL_FLOW_OUT) $(TRIAL_ENVIRONMENT) gatesyn tools/synth.tcl \
  > $(TRIAL_FLOW_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(TRIAL_FLOW_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(TRIAL_FLOW_OUT)/logs/1_synth.log
endef

# CLOCK CHECK
# $(1) database, $(2) parasitics, $(3) further environment
define run_trial_clock_check
@CHECK_DB=$(1) CHECK_SPEF=$(2) $(3) $(TRIAL_ENVIRONMENT) laypnr -threads $(THREADS) -no_splash -exit scripts/trial_clock_check.tcl \
  2>&1 | grep -E '^(CLOCK|Error)' | tee $(TRIAL_FLOW_OUT)/logs/check_clock.log; exit $${PIPESTATUS[0]}
endef

# BOUNDARY SLACKS
# $(1) database, $(2) ideal or propagated clocks, $(3) table
define run_trial_boundary_slacks
@CHECK_DB=$(1) CHECK_CLOCKS=$(2) $(TRIAL_ENVIRONMENT) laypnr -threads $(THREADS) -no_splash -exit \
  scripts/trial_boundary_slacks.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
@grep '^BOUNDARY' $(3).log | cut -d' ' -f2- | tee $(3)
endef

# BLOCK LATENCY
# $(1) corner, $(2) Liberty files, $(3) parasitics
define run_trial_block_latency
@LATENCY_CORNER=$(1) LIB_FILES="$(2)" BLOCK_NETLIST=$(BLOCK_VIEWS)/sultana_mdu.v BLOCK_SPEF=$(3) \
  laypnr -threads $(THREADS) -no_splash -exit scripts/trial_block_latency.tcl > $(TRIAL_OUT)/block_latency_$(1).log 2>&1 \
  || { tail -20 $(TRIAL_OUT)/block_latency_$(1).log; exit 1; }
@grep '^LATENCY' $(TRIAL_OUT)/block_latency_$(1).log
endef
