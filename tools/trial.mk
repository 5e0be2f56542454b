# SYNTHESIS OF THE INTEGRATION TRIAL
# The base synthesis script on the top's own sources, with the block as a cell of its Liberty view.
define run_trial_synthesis
@echo "trial synthesis: gatesyn, log in $(TRIAL_FLOW_OUT)/logs/1_synth.log"
@mkdir -p $(TRIAL_FLOW_OUT)/logs
@FLOW_OUT=$(TRIAL_FLOW_OUT) $(TRIAL_ENVIRONMENT) gatesyn tools/synth.tcl \
  > $(TRIAL_FLOW_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(TRIAL_FLOW_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(TRIAL_FLOW_OUT)/logs/1_synth.log
endef
