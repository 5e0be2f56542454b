SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# SYNTHESIS
define run_synthesis
@echo "1_synth: gatesyn, log in $(FLOW_OUT)/logs/1_synth.log"
@gatesyn tools/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(FLOW_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(FLOW_OUT)/logs/1_synth.log
endef

# LAYOUT
# Each stage runs under a run record and --no-guess, so that it stops at a constraint that matches nothing or an
# endpoint without timing, and ends non-zero when a check that its hook names fails.
# The router names the technology LEF's rules that it does not apply (DRT-9890: via enclosure preferences, metal
# density and current density); density and current are judged by sign-off, so these pass.
NO_GUESS_ALLOW_5_2_detail_route := DRT-9890
NO_GUESS_ALLOW_6_1_final := DRT-9890
NO_GUESS_ALLOW_5_3_eco := DRT-9890
NO_GUESS_ALLOW_5_3_routed_repair := DRT-9890

# $(1) script, $(2) stage, $(3) input, $(4) output folder if not the base's, $(5) further environment
define run_layout
echo "$(2): laypnr, log in $(or $(4),$(FLOW_OUT))/logs/$(2).log"; \
FLOW_STAGE=$(2) FLOW_IN=$(3) $(if $(4),FLOW_OUT=$(4)) $(5) laypnr -threads $(THREADS) -no_splash -exit --no-guess \
  $(if $(NO_GUESS_ALLOW_$(2)),--allow $(NO_GUESS_ALLOW_$(2))) --run-record $(or $(4),$(FLOW_OUT))/logs/$(2).run.json $(1) \
  > $(or $(4),$(FLOW_OUT))/logs/$(2).log 2>&1 || { tail -40 $(or $(4),$(FLOW_OUT))/logs/$(2).log; exit 1; }
endef

FLOW_HOOKS := tools/hooks

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. Scan is compared in functional mode, with the scan outputs taken off both sides.
EQUIVALENCE_DIR = $(realpath $(FLOW_OUT))/eqcheck

define run_equivalence
@echo "equivalence: eqcheck in $(EQUIVALENCE_DIR)"
@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
  > $(FLOW_OUT)/logs/eqcheck_ref.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/eqcheck_ref.log; exit 1; }
@python3 tools/drop_ports.py $(1) $(EQUIVALENCE_DIR)/in/net.v scan_out
@cp -r $(FLOW_OUT)/synth_stages $(EQUIVALENCE_DIR)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIVALENCE_DIR)/in/ref.findings; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['in/stages']"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1200"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
@cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep 'Verdict' eqcheck.out; exit $$status
endef
comma := ,

# FLOORPLAN CHECK
# $(1) database; for another configuration $(2), a script that reads its settings and then runs FLOW_SCRIPT
define run_check
@CHECK_DB=$(1) LIMITS=$(LIMITS) FLOW_SCRIPT=scripts/check_floorplan.tcl \
  laypnr -no_splash -exit $(or $(2),scripts/check_floorplan.tcl) 2>&1 | grep -v 'generated-by' | \
  tee $(FLOW_OUT)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}
endef

# CLOCK CHECK
# $(1) database, $(2) parasitics; for another configuration $(3), a script that reads its settings and then runs
# FLOW_SCRIPT
define run_clock_check
@CHECK_DB=$(1) CHECK_SPEF=$(2) FLOW_SCRIPT=scripts/clock_report.tcl \
  laypnr -threads $(THREADS) -no_splash -exit $(or $(3),scripts/clock_report.tcl) 2>&1 | \
  grep -E '^(FIGURE|MACRO|FAIL|CLOCK)' | tee $(FLOW_OUT)/logs/check_clock.log; exit $${PIPESTATUS[0]}
endef

# STRAP CHECK
# $(1) DEF, $(2) log; $(3) for another configuration, a script that reads its settings and then runs FLOW_SCRIPT
define run_strap_check
@CHECK_DEF=$(1) FLOW_SCRIPT=scripts/check_straps.tcl laypnr -no_splash -exit $(or $(3),scripts/check_straps.tcl) 2>&1 | \
  grep -E '^(PASS|FAIL|STRAP|Error)' | tee $(2); exit $${PIPESTATUS[0]}
endef

# VIEWS
# The router times inputs of a gate that carry one signal as switching together, where sign-off's timer takes them
# one by one. That made the Liberty view of bgo_valid 37 ps faster than the block in early paths.
VIEW_TIMER_SETTINGS := set_joint_inputs 0

# $(1) step of the views script, $(2) log, $(3) settings of the step
define run_views
VIEW_TIMER_SETTINGS="$(VIEW_TIMER_SETTINGS)" $(3) VIEW_STEP=$(1) \
  laypnr -threads $(VIEW_THREADS) -no_splash -exit scripts/write_views.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# PICTURES
# The router draws none, so OpenROAD renders the DEF.
define run_image
@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) openroad -no_splash -exit scripts/layout_image.tcl > $(dir $(2))image.log 2>&1
endef

# SIMULATION
# Four-state runs of the reset and scan checks. Every register, latch and memory starts unknown. The kit's cell
# models take FUNCTIONAL and run without their specify blocks, at zero delay.
# A configuration on other macros sets SIMULATION_MACROS for its own targets.
SIMULATION_MACROS = $(MACROS)
SIMULATION_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(SIMULATION_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIMULATION_THREADS ?= 4

# $(1) log, $(2) bench top, $(3) design and bench files, $(4) plusargs and further options
define run_simulation
poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --threads $(SIMULATION_THREADS) --top $(2) \
  $(SIMULATION_MODELS) $(3) $(4) > $(1) 2>&1
endef

# Further options of a run: a parameter of the bench top, and a VCD of every signal
simulation_parameter = -G$(1)
simulation_vcd = -vcd $(1)

# TOOL CHECK
# These come with the machine, not from a package registry, so a missing one stops the run with its name.
.PHONY: tools
tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed on this machine; the flow needs it"; exit 1; }; \
	done
	@echo "$(SYNTHESIS_VERSION)"; echo "$(LAYOUT_VERSION)"; eqcheck --version | head -1; poppy --version | head -1
