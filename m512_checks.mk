# OWN CHECKS OF THE MEMORY DERIVATIVE
# Each check rebuilds nothing and logs under build/m512/checks. m512-own-checks brings the layout up to date first,
# runs every check and fails if any of them fails. The layout checks read the derivative's views and its settings
# through flow/m512_checks.tcl, which adds the check settings; the simulations take the 512x64 model.
M512_CHECKS := $(M512_OUT)/checks
M512_CHECK_ENTRY := flow/m512_checks.tcl
M512_MACRO_COUNT := 7
M512_OWN_CHECKS := m512-check-floorplan m512-check-outline m512-check-layout m512-check-grid m512-check-clock \
  m512-reset-xcheck m512-scan-sim m512-sram-read-check m512-stopped-read-reset m512-command-decoder

.PHONY: m512-own-checks m512-port-clock m512-reset-xcheck-rtl m512-reset-xcheck-netlist $(M512_OWN_CHECKS)

$(M512_CHECKS)/logs $(M512_CHECKS)/final/logs:
	@mkdir -p $@

m512-own-checks: $(M512_FINAL).gds
	@status=0; \
	for check in $(M512_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# VIEWS
M512_LAYOUT_CHECKS := m512-check-floorplan m512-check-layout m512-check-grid m512-check-clock m512-port-clock

$(M512_LAYOUT_CHECKS): private LEF_FILES := $(M512_LEF_FILES)
$(M512_LAYOUT_CHECKS): private SLOW_LIB_FILES := $(M512_SLOW_LIB_FILES)
$(M512_LAYOUT_CHECKS): private FAST_LIB_FILES := $(M512_FAST_LIB_FILES)

# FLOORPLAN AND LAYOUT
# Channels, registers in them, strips, pins, keep-outs, layers and chains of the placed and the final database.
m512-check-floorplan m512-check-layout: private LIMITS := $(M512_LIMITS)
m512-check-floorplan: private FLOW_OUT := $(M512_CHECKS)
m512-check-layout: private FLOW_OUT := $(M512_CHECKS)/final

m512-check-floorplan: | $(M512_CHECKS)/logs
	$(call need_file,$@,$(M512_PLACED).odb,m512-place)
	$(call run_check,$(M512_PLACED).odb,$(M512_CHECK_ENTRY))

m512-check-layout: | $(M512_CHECKS)/final/logs
	$(call need_file,$@,$(M512_FINAL).odb,m512-final)
	$(call run_check,$(M512_FINAL).odb,$(M512_CHECK_ENTRY))

# OUTLINE
# The power grid stage's die, core and macros against the 2:1 core that the synthesized netlist's cells and macros
# fill to the floorplan utilization, and against the limits' die area and core aspect.
M512_OUTLINE_DEF ?= $(M512_FLOW_OUT)/2_2_power_grid.def

m512-check-outline: | $(M512_CHECKS)/logs
	$(call need_file,$@,$(M512_SYNTH),m512-synth)
	$(call need_file,$@,$(M512_OUTLINE_DEF),m512-floorplan)
	@echo "m512-check-outline: $(M512_OUTLINE_DEF) from $(M512_SYNTH), log in $(M512_CHECKS)/check_outline.log"
	@CHECK_DEF=$(M512_OUTLINE_DEF) CHECK_NETLIST=$(M512_SYNTH) LIMITS=$(M512_LIMITS) LEF_FILES="$(M512_LEF_FILES)" \
	  FLOW_SCRIPT=scripts/check_outline.tcl tclsh $(M512_CHECK_ENTRY) 2>&1 | tee $(M512_CHECKS)/check_outline.log; \
	  exit $${PIPESTATUS[0]}

# METAL5 GRID
# Strap width, pitch and interleaving over the core, and a via to every supply pin of the seven macros.
M512_GRID_DEF ?= $(M512_FINAL).def

m512-check-grid: | $(M512_CHECKS)/logs
	$(call need_file,$@,$(M512_GRID_DEF),m512-final)
	@echo "m512-check-grid: $(M512_GRID_DEF), log in $(M512_CHECKS)/check_straps.log"
	$(call run_strap_check,$(M512_GRID_DEF),$(M512_CHECKS)/check_straps.log,$(M512_CHECK_ENTRY))

# CLOCK
# Insertion delay and skew, each macro's clock against its read registers within its window, and the spare leaves,
# then the registers behind each port group.
m512-check-clock: private FLOW_OUT := $(M512_CHECKS)

m512-check-clock: | $(M512_CHECKS)/logs
	$(call need_file,$@,$(M512_FINAL).odb,m512-final)
	$(call need_file,$@,$(M512_FINAL).spef,m512-final)
	$(call run_clock_check,$(M512_FINAL).odb,$(M512_FINAL).spef,$(M512_CHECK_ENTRY))
	@$(MAKE) --no-print-directory m512-port-clock

M512_PORT_CLOCK_DB ?= $(M512_FINAL)

m512-port-clock: | $(M512_CHECKS)/logs
	$(call need_file,$@,$(M512_PORT_CLOCK_DB).odb,m512-final)
	$(call run_port_clock_report,$(M512_PORT_CLOCK_DB).odb,$(wildcard $(M512_PORT_CLOCK_DB).spef),$(M512_CHECKS)/port_clock.log,$(M512_CHECK_ENTRY))

# RESET
# The four-state reset check on the RTL and on the synthesized netlist, each run whatever the other gives.
M512_RESET_FILES_rtl = $(M512_RTL_FILES)
M512_RESET_FILES_netlist = $(M512_SYNTH)

m512-reset-xcheck:
	$(call need_file,$@,$(M512_SYNTH),m512-synth)
	@status=0; \
	for level in rtl netlist; do \
	  $(MAKE) --no-print-directory m512-reset-xcheck-$$level || status=1; \
	done; \
	exit $$status

m512-reset-xcheck-rtl m512-reset-xcheck-netlist: private SIMULATION_OUT := $(M512_CHECKS)
m512-reset-xcheck-rtl m512-reset-xcheck-netlist: private SIMULATION_MACROS = $(M512_MACROS)
m512-reset-xcheck-rtl m512-reset-xcheck-netlist: private RESET_LIB_FILES = $(M512_SLOW_LIB_FILES)

m512-reset-xcheck-rtl m512-reset-xcheck-netlist: m512-reset-xcheck-%: | $(M512_CHECKS)/logs
	$(call reset_xcheck,$*,$(M512_RESET_FILES_$*))

# RESET IN A READ AND COMMAND DECODER
# The base's benches on the derivative's RTL, whose reads are two cycles apart.
.PHONY: m512-stopped-read-reset m512-command-decoder
M512_RTL_BENCHES := m512-stopped-read-reset m512-command-decoder

$(M512_RTL_BENCHES): private SIMULATION_OUT := $(M512_CHECKS)
$(M512_RTL_BENCHES): private SIMULATION_MACROS = $(M512_MACROS)

m512-stopped-read-reset: | $(M512_CHECKS)/logs
	$(call rtl_bench,stopped_read_reset,stopped_read_reset_tb,$(M512_RTL_FILES),STOPPED READ RESET)

m512-command-decoder: | $(M512_CHECKS)/logs
	$(call rtl_bench,command_decoder,command_decoder_tb,$(M512_RTL_FILES),COMMAND DECODER,$(COMMAND_DECODER_ARGS))

# SCAN AND SRAM READ
# Scan shift through every chain of the final netlist, and the bench with the read checker bound into all seven
# macros.
M512_SCAN_NETLIST ?= $(M512_FINAL).v

m512-scan-sim:
	$(call need_file,$@,$(M512_SCAN_NETLIST),m512-final)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(M512_SCAN_NETLIST) SIMULATION_OUT=$(M512_CHECKS) \
	  SIMULATION_MACROS="$(M512_MACROS)"

m512-sram-read-check:
	@$(MAKE) --no-print-directory sram-read-check SIMULATION_OUT=$(M512_CHECKS) SIMULATION_MACROS="$(M512_MACROS)" \
	  SRAM_MACRO_COUNT=$(M512_MACRO_COUNT) SRAM_READ_FILES="$(M512_RTL_FILES) tb/sultana_mdu_tb.sv tb/sram_read_check.sv"
