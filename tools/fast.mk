# SYNTHESIS OF THE 150 MHZ SPEED GRADE
# The base synthesis script on the grade's sources and functional constraints, in the grade's own folder.
# FAST_SYNTH_SETTINGS holds the further environment of the run.
FAST_SYNTH_SETTINGS ?=

define run_fast_synthesis
@echo "fast synthesis: gatesyn, log in $(FAST_OUT)/logs/1_synth.log"
@mkdir -p $(FAST_OUT)/logs
@FLOW_OUT=$(FAST_OUT) RTL_FILES="$(FAST_RTL_FILES)" FUNC_SDC=$(FAST_SDC) $(FAST_SYNTH_SETTINGS) gatesyn tools/synth.tcl \
  > $(FAST_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(FAST_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(FAST_OUT)/logs/1_synth.log
endef

# ENDPOINT SLACKS
# $(1) database, $(2) its parasitics, or empty for estimates, $(3) constraints, $(4) table, $(5) 1 where the clock
# tree is built
define run_endpoint_slacks
@echo "endpoint slacks: $(1) under $(3), log in $(4:.tsv=.log)"
@CHECK_DB=$(1) CHECK_SPEF=$(2) $(if $(2)$(5),CHECK_CLOCKS_BUILT=1) FUNC_SDC=$(3) REPORT_FILE=$(4) \
  laypnr -threads $(THREADS) -no_splash -exit scripts/endpoint_slacks.tcl > $(4:.tsv=.log) 2>&1 \
  || { tail -20 $(4:.tsv=.log); exit 1; }
endef
