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
