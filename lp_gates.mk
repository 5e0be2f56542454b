# CLOCK GATE CHECK OF THE LOW-POWER REVISION
# The locked bench runs on the revision's RTL with tb/lp_gate_check.sv bound into the design. Each run must end with
# GATE CHECK PASS and BENCH PASS, and the simulator with 0. A mutant that only leaves a gate open passes the bench,
# so this check is the one that sees it.
# LP_GATE_FAULT names a patch of tests/faults/, which is applied to a copy of the RTL in the build folder, so the
# sources stay as they are; its logs go to a folder of their own.
.PHONY: lp-gate-check

LP_GATE_CHECK_OUT := build/lp/gate_check
LP_GATE_FAULT ?=
LP_GATE_FAULT_OUT = $(LP_GATE_CHECK_OUT)/fault_$(basename $(notdir $(LP_GATE_FAULT)))
LP_GATE_LOGS = $(if $(LP_GATE_FAULT),$(LP_GATE_FAULT_OUT),$(LP_GATE_CHECK_OUT))
LP_GATE_RTL_FILES = $(if $(LP_GATE_FAULT),$(addprefix $(LP_GATE_FAULT_OUT)/,$(LP_RTL_FILES)),$(LP_RTL_FILES))
LP_GATE_FILES = $(LP_GATE_RTL_FILES) tb/sultana_mdu_tb.sv tb/lp_gate_check.sv

LP_GATE_RUNS := workload_paced workload reset clock_stop dec_stalls bgo_stalls
LP_GATE_ARGS_workload_paced = +test=workload +ctu_interval=$(APPLICATION_CTU_CYCLES)
LP_GATE_ARGS_workload := +test=workload
LP_GATE_ARGS_reset := +test=reset
LP_GATE_ARGS_clock_stop := +test=clock_stop
LP_GATE_ARGS_dec_stalls := +test=dec_stalls +seed=3
LP_GATE_ARGS_bgo_stalls := +test=bgo_stalls +seed=2

# Only dec_stalls holds dec_ready low, so in the other runs the skid record never has to load and its gate may
# stay closed throughout. The checker still fails it there if it pulses, and dec_stalls must see it pulse.
LP_GATE_IDLE := +gate_check_idle=skid
LP_GATE_IDLE_workload_paced := $(LP_GATE_IDLE)
LP_GATE_IDLE_workload := $(LP_GATE_IDLE)
LP_GATE_IDLE_reset := $(LP_GATE_IDLE)
LP_GATE_IDLE_clock_stop := $(LP_GATE_IDLE)
LP_GATE_IDLE_bgo_stalls := $(LP_GATE_IDLE)

define lp_gate_run
log=$(LP_GATE_LOGS)/$(1).log; rm -f $$log; \
echo "lp-gate-check $(LP_GATE_ARGS_$(1)), log in $$log"; \
$(call run_simulation,$$log,sultana_mdu_tb,$(LP_GATE_FILES),$(LP_GATE_ARGS_$(1)) $(LP_GATE_IDLE_$(1)) +period_ns=$(FUNC_PERIOD_NS)); \
run_status=$$?; \
{ grep -E '^ERROR' $$log | head -3; grep -E '^(BENCH|GATE CHECK (PASS|FAIL))' $$log || tail -3 $$log; } 2> /dev/null; \
if [ ! -s $$log ]; then echo "lp-gate-check $(1): no log"; status=1; \
elif [ "$$(grep -cE '^GATE CHECK (PASS|FAIL)' $$log)" != 1 ] || ! grep -q '^GATE CHECK PASS' $$log; then \
  echo "lp-gate-check $(1): no GATE CHECK PASS"; status=1; \
elif ! grep -q '^BENCH PASS' $$log; then echo "lp-gate-check $(1): no BENCH PASS"; status=1; \
elif [ $$run_status -ne 0 ]; then echo "lp-gate-check $(1): the simulator ended with $$run_status"; status=1; \
fi;
endef

lp-gate-check:
	@mkdir -p $(LP_GATE_LOGS)
	@$(if $(LP_GATE_FAULT),test -f $(LP_GATE_FAULT) || { echo "lp-gate-check: no patch $(LP_GATE_FAULT)"; exit 1; }; \
	  rm -rf $(LP_GATE_FAULT_OUT) && mkdir -p $(LP_GATE_FAULT_OUT) && cp --parents $(LP_RTL_FILES) $(LP_GATE_FAULT_OUT) \
	  && patch -s -p1 -d $(LP_GATE_FAULT_OUT) < $(LP_GATE_FAULT) \
	  || { echo "lp-gate-check: $(LP_GATE_FAULT) does not apply to the RTL"; exit 1; }; \
	  echo "lp-gate-check: RTL with $(LP_GATE_FAULT) in $(LP_GATE_FAULT_OUT)")
	@status=0; \
	$(foreach run,$(LP_GATE_RUNS),$(call lp_gate_run,$(run))) \
	if [ $$status -eq 0 ]; then echo "LP GATE CHECK PASS"; else echo "LP GATE CHECK FAIL"; fi; \
	exit $$status
