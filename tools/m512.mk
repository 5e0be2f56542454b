# SYNTHESIS OF THE MEMORY DERIVATIVE
# The base synthesis script on the derivative's sources and views, in the derivative's own folder.
define run_m512_synthesis
@echo "m512 synthesis: gatesyn, log in $(M512_OUT)/logs/1_synth.log"
@mkdir -p $(M512_OUT)/logs
@FLOW_OUT=$(M512_OUT) RTL_FILES="$(M512_RTL_FILES)" $(M512_VIEWS) gatesyn tools/synth.tcl \
  > $(M512_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(M512_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(M512_OUT)/logs/1_synth.log
endef
