# SYNTHESIS OF THE PATCHED RTL
# The base synthesis script runs unchanged on the patched copy, writing into the ECO's own folder.
define run_eco_synthesis
@echo "eco synthesis: gatesyn, log in $(ECO_SYNTH_OUT)/logs/1_synth.log"
@mkdir -p $(ECO_SYNTH_OUT)/logs
@FLOW_OUT=$(ECO_SYNTH_OUT) RTL_FILES="$(ECO_RTL_FILES)" gatesyn tools/synth.tcl > $(ECO_SYNTH_OUT)/logs/1_synth.log 2>&1 \
  || { tail -30 $(ECO_SYNTH_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(ECO_SYNTH_OUT)/logs/1_synth.log
@cp $(ECO_SYNTH_OUT)/1_synth.v $@
endef

# ECO ON THE ROUTED DATABASE
# The netlist reader runs in a session of its own, since the router holds one design a session.
define run_eco_layout
@echo "eco: laypnr, logs in $(ECO_FLOW_OUT)/logs"
@mkdir -p $(ECO_FLOW_OUT)/logs
@ECO_NETLIST=$(ECO_SYNTH) ECO_OUT=$(ECO_FLOW_OUT) laypnr -threads $(THREADS) -no_splash -exit eco/read_netlist.tcl \
  > $(ECO_FLOW_OUT)/logs/read_netlist.log 2>&1 || { tail -30 $(ECO_FLOW_OUT)/logs/read_netlist.log; exit 1; }
@FLOW_IN=$(FINAL).odb FLOW_OUT=$(ECO_FLOW_OUT) FLOW_STAGE=6_1_final ECO_OUT=$(ECO_FLOW_OUT) \
  laypnr -threads $(THREADS) -no_splash -exit --no-guess --allow DRT-9890 --run-record $(ECO_FLOW_OUT)/logs/eco.run.json \
  eco/eco.tcl > $(ECO_FLOW_OUT)/logs/eco.log 2>&1 || { tail -40 $(ECO_FLOW_OUT)/logs/eco.log; exit 1; }
@grep -E '^ECO' $(ECO_FLOW_OUT)/logs/eco.log
endef

# METAL-ONLY CHANGE ON THE COMPACT
# The patched RTL is synthesized with the spare cells' masters alone, and the change is made on the routed compact
# through the compact's settings.
define run_compact_eco_synthesis
@echo "compact eco synthesis: gatesyn, log in $(COMPACT_ECO_SYNTH_OUT)/logs/1_synth.log"
@mkdir -p $(COMPACT_ECO_SYNTH_OUT)/logs
@FLOW_OUT=$(COMPACT_ECO_SYNTH_OUT) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_CELLS="$(SPARE_SYNTH_CELLS)" gatesyn tools/synth.tcl \
  > $(COMPACT_ECO_SYNTH_OUT)/logs/1_synth.log 2>&1 || { tail -30 $(COMPACT_ECO_SYNTH_OUT)/logs/1_synth.log; exit 1; }
@grep -E 'FLOW-040' $(COMPACT_ECO_SYNTH_OUT)/logs/1_synth.log
@cp $(COMPACT_ECO_SYNTH_OUT)/1_synth.v $@
endef

define run_compact_metal_eco
@echo "compact eco: laypnr, logs in $(COMPACT_ECO_FLOW_OUT)/logs"
@mkdir -p $(COMPACT_ECO_FLOW_OUT)/logs
@ECO_NETLIST=$(COMPACT_ECO_SYNTH) ECO_OUT=$(COMPACT_ECO_FLOW_OUT) laypnr -threads $(THREADS) -no_splash -exit \
  eco/read_netlist.tcl > $(COMPACT_ECO_FLOW_OUT)/logs/read_netlist.log 2>&1 \
  || { tail -30 $(COMPACT_ECO_FLOW_OUT)/logs/read_netlist.log; exit 1; }
@FLOW_IN=$(COMPACT_FINAL).odb FLOW_OUT=$(COMPACT_ECO_FLOW_OUT) FLOW_STAGE=6_1_final ECO_OUT=$(COMPACT_ECO_FLOW_OUT) \
  FLOW_SCRIPT=eco/compact_metal.tcl laypnr -threads $(THREADS) -no_splash -exit --no-guess --allow DRT-9890 \
  --run-record $(COMPACT_ECO_FLOW_OUT)/logs/eco.run.json $(COMPACT_ENTRY) > $(COMPACT_ECO_FLOW_OUT)/logs/eco.log 2>&1 \
  || { tail -40 $(COMPACT_ECO_FLOW_OUT)/logs/eco.log; exit 1; }
@grep -E '^ECO' $(COMPACT_ECO_FLOW_OUT)/logs/eco.log
endef
