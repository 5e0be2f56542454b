# SYNTHESIS OF THE LOW-POWER RTL
# The base synthesis script runs unchanged on the revision's sources, writing into the revision's own folder.
define run_lp_synthesis
@echo "lp synthesis: gatesyn, log in $(LP_OUT)/logs/1_synth.log"
@mkdir -p $(LP_OUT)/logs
@FLOW_OUT=$(LP_OUT) RTL_FILES="$(LP_RTL_FILES)" gatesyn tools/synth.tcl > $(LP_OUT)/logs/1_synth.log 2>&1 \
  || { tail -30 $(LP_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(LP_OUT)/logs/1_synth.log
endef

# PORT REGISTER CLOCKS
# $(1) database, $(2) parasitics, $(3) log; $(4) for another configuration, a script that reads its settings and then
# runs FLOW_SCRIPT
define run_port_clock_report
@CHECK_DB=$(1) CHECK_SPEF=$(2) FLOW_SCRIPT=scripts/port_clock_report.tcl \
  laypnr -threads $(THREADS) -no_splash -exit $(or $(4),scripts/port_clock_report.tcl) 2>&1 | \
  grep -E '^(FIGURE|PORT|GATE|FAIL|Error)' | tee $(3); exit $${PIPESTATUS[0]}
endef
