# SRAM POWER FROM THE PIN STATES
# Sign-off's power check weights each SRAM power state by the product of the duties of A_MEN, A_WEN and A_REN, as if
# they were independent, while a read and a write never come together. For every revision at sign-off's workload and
# at the application's rate, this runs the RTL with every signal dumped, counts each macro's clock edges by state and
# sets the figure beside sign-off's own, from a power run on the revision's final layout at the same corner. Only
# missing results are made, one run at a time, and no layout is built: a missing final DEF stops the target.
.PHONY: sram-power

SRAM_POWER_OUT := build/sram_power
SRAM_POWER_JOBS := 2
SRAM_POWER_TABLE := $(SRAM_POWER_OUT)/sram_power.rst
SRAM_POWER_MACROS := --macro banks=RM_IHPSG13_1P_256x64_c2_bm_bist:12 \
  --macro neighbor=RM_IHPSG13_1P_512x16_c2_bm_bist:1
SRAM_POWER_M512_MACROS := --macro banks=RM_IHPSG13_1P_512x64_c2_bm_bist:6 \
  --macro neighbor=RM_IHPSG13_1P_512x16_c2_bm_bist:1
# The Makefile sets APPLICATION_CTU_CYCLES after this file is read, and the folder names need the rate here
SRAM_POWER_CTU_CYCLES := 588
SRAM_POWER_FAST_CTU_CYCLES := 735
SRAM_POWER_M512_CTU_CYCLES := 513
SRAM_POWER_ECO_CASES := +cases=$(ECO_SRC)/tests/cases

$(SRAM_POWER_OUT)/sim/%.vcd: SIMULATION_THREADS := 2

# RTL RUNS
# $(1) run, $(2) design files, $(3) bench, $(4) period in ns, $(5) plusargs
define sram_power_simulation
$(SRAM_POWER_OUT)/sim/$(1).vcd: $(wildcard $(2) $(3))
	@for file in $(2) $(3); do test -f $$$$file || { echo "sram-power: no $$$$file for the RTL run $(1)"; exit 1; }; done
	@mkdir -p $(SRAM_POWER_OUT)/sim && rm -f $$@ $(SRAM_POWER_OUT)/sim/$(1).partial.vcd
	@echo "sram-power: RTL run $(1), log in $(SRAM_POWER_OUT)/sim/$(1).log"
	@$$(call run_simulation,$(SRAM_POWER_OUT)/sim/$(1).log,sultana_mdu_tb,$(2) $(3),\
	  $$(call simulation_vcd,$(SRAM_POWER_OUT)/sim/$(1).partial.vcd) $(5) +period_ns=$(4)); \
	  status=$$$$?; grep -q '^BENCH PASS' $(SRAM_POWER_OUT)/sim/$(1).log && [ $$$$status -eq 0 ] \
	  || { tail -5 $(SRAM_POWER_OUT)/sim/$(1).log; echo "sram-power: the RTL run $(1) failed"; exit 1; }
	@mv $(SRAM_POWER_OUT)/sim/$(1).partial.vcd $$@
endef

SRAM_POWER_FAST_RTL := $(if $(filter-out $(RTL_FILES),$(FAST_RTL_FILES)),speed grade RTL,base RTL)

$(eval $(call sram_power_simulation,base_258,$(RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),+test=workload))
$(eval $(call sram_power_simulation,base_588,$(RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))
$(eval $(call sram_power_simulation,eco_258,$(ECO_RTL_FILES),$(ECO_SRC)/tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),\
  +test=workload $(SRAM_POWER_ECO_CASES)))
$(eval $(call sram_power_simulation,eco_588,$(ECO_RTL_FILES),$(ECO_SRC)/tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES) $(SRAM_POWER_ECO_CASES)))
$(eval $(call sram_power_simulation,lp_258,$(LP_RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),+test=workload))
$(eval $(call sram_power_simulation,lp_588,$(LP_RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))
$(eval $(call sram_power_simulation,fast_258,$(FAST_RTL_FILES),tb/sultana_mdu_tb.sv,$(FAST_PERIOD_NS),+test=workload))
$(eval $(call sram_power_simulation,fast_735,$(FAST_RTL_FILES),tb/sultana_mdu_tb.sv,$(FAST_PERIOD_NS),\
  +test=workload +ctu_interval=$(SRAM_POWER_FAST_CTU_CYCLES)))
$(eval $(call sram_power_simulation,m512_513,$(M512_RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),+test=workload))
$(eval $(call sram_power_simulation,m512_588,$(M512_RTL_FILES),tb/sultana_mdu_tb.sv,$(FUNC_PERIOD_NS),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))
$(SRAM_POWER_OUT)/sim/m512_%.vcd: SIMULATION_MACROS = $(M512_MACROS)

# SIGN-OFF CONFIGURATIONS
# Sign-off's own workload runs from the revision's configuration. The other rate adds only the workload to it, as
# power-paced does. The low-power revision's limits fix the paced workload, so its unpaced run takes the base's
# limits with the revision's settings, as power-full-rate does. A configuration is replaced only when its text
# changes, so that an edit of this file does not repeat the power runs.
# $(1) revision, $(2) rate, $(3) workload
define sram_power_paced_config
$(SRAM_POWER_OUT)/$(1)_$(2).toml: signoff/$(1).toml sram_power.mk
	@mkdir -p $(SRAM_POWER_OUT)
	@printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nworkload = "%s"\n' $(1) $(1) "$(strip $(3))" > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call sram_power_paced_config,sultana_mdu,$(SRAM_POWER_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))
$(eval $(call sram_power_paced_config,sultana_mdu_eco,$(SRAM_POWER_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES) $(SRAM_POWER_ECO_CASES)))
$(eval $(call sram_power_paced_config,sultana_mdu_compact,$(SRAM_POWER_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))
$(eval $(call sram_power_paced_config,sultana_mdu_compact_eco,$(SRAM_POWER_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES) $(SRAM_POWER_ECO_CASES)))
$(eval $(call sram_power_paced_config,sultana_mdu_fast,$(SRAM_POWER_FAST_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_FAST_CTU_CYCLES)))
$(eval $(call sram_power_paced_config,sultana_mdu_m512,$(SRAM_POWER_CTU_CYCLES),\
  +test=workload +ctu_interval=$(SRAM_POWER_CTU_CYCLES)))

$(SRAM_POWER_OUT)/sultana_mdu_lp_258.toml: $(LIMITS) $(LP_CONFIG) sram_power.mk
	@mkdir -p $(SRAM_POWER_OUT)
	@{ printf 'include = "%s"\nname = "sultana_mdu_lp"\n' $(LIMITS); grep -v '^include = ' $(LP_CONFIG); \
	  printf '\n[power]\nworkload = "+test=workload"\n'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# RESULTS
# $(1) revision, $(2) rate, $(3) configuration, $(4) final DEF, $(5) RTL run, $(6) period in ns, $(7) its name,
# $(8) --signoff-workload where the rate is sign-off's, $(9) the macros if not the base's
define sram_power_result
$(SRAM_POWER_OUT)/$(1)_$(2)/report.json: $(wildcard $(4)) $(3)
	@test -f $(4) || { echo "sram-power: no final layout $(4) of $(1), which is not built here"; exit 1; }
	@echo "sram-power: sign-off power of $(1) at $(2) cycles per CTU, out folder $(SRAM_POWER_OUT)/$(1)_$(2)"
	@signoff run $(3) -j $(SRAM_POWER_JOBS) --only power --out $(SRAM_POWER_OUT)/$(1)_$(2) \
	  || { rm -f $$@; echo "sram-power: sign-off's power run of $(1) at $(2) failed"; exit 1; }

$(SRAM_POWER_OUT)/$(1)_$(2).json: $(SRAM_POWER_OUT)/sim/$(5).vcd $(SRAM_POWER_OUT)/$(1)_$(2)/report.json \
  scripts/sram_power.py
	@python3 scripts/sram_power.py measure --vcd $(SRAM_POWER_OUT)/sim/$(5).vcd \
	  --signoff $(SRAM_POWER_OUT)/$(1)_$(2) $(or $(9),$(SRAM_POWER_MACROS)) --period-ns $(6) --revision $(1) --rate $(2) \
	  --simulation "$(7)" $(8) --json $$@.partial > $(SRAM_POWER_OUT)/$(1)_$(2).txt \
	  || { cat $(SRAM_POWER_OUT)/$(1)_$(2).txt; rm -f $$@.partial; exit 1; }
	@grep '^TOTAL' $(SRAM_POWER_OUT)/$(1)_$(2).txt | sed 's/^TOTAL/sram-power: $(1) at $(2),/'
	@mv $$@.partial $$@

SRAM_POWER_RESULTS += $(SRAM_POWER_OUT)/$(1)_$(2).json
endef

# The arguments are stripped once here, since the calls below are broken over lines
add_sram_power_result = $(eval $(call sram_power_result,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip \
  $(4)),$(strip $(5)),$(strip $(6)),$(strip $(7)),$(strip $(8)),$(strip $(9))))

sram_power_config = $(SRAM_POWER_OUT)/$(1)_$(2).toml

$(call add_sram_power_result,sultana_mdu,258,signoff/sultana_mdu.toml,$(FINAL).def,base_258,$(FUNC_PERIOD_NS),\
  base RTL,--signoff-workload)
$(call add_sram_power_result,sultana_mdu,588,$(call sram_power_config,sultana_mdu,588),$(FINAL).def,base_588,\
  $(FUNC_PERIOD_NS),base RTL,)
$(call add_sram_power_result,sultana_mdu_eco,258,signoff/sultana_mdu_eco.toml,$(ECO_FINAL).def,eco_258,\
  $(FUNC_PERIOD_NS),ECO RTL,--signoff-workload)
$(call add_sram_power_result,sultana_mdu_eco,588,$(call sram_power_config,sultana_mdu_eco,588),$(ECO_FINAL).def,\
  eco_588,$(FUNC_PERIOD_NS),ECO RTL,)
$(call add_sram_power_result,sultana_mdu_compact,258,signoff/sultana_mdu_compact.toml,$(COMPACT_FINAL).def,\
  base_258,$(FUNC_PERIOD_NS),base RTL,--signoff-workload)
$(call add_sram_power_result,sultana_mdu_compact,588,$(call sram_power_config,sultana_mdu_compact,588),\
  $(COMPACT_FINAL).def,base_588,$(FUNC_PERIOD_NS),base RTL,)
$(call add_sram_power_result,sultana_mdu_compact_eco,258,signoff/sultana_mdu_compact_eco.toml,\
  $(COMPACT_ECO_FINAL).def,eco_258,$(FUNC_PERIOD_NS),ECO RTL,--signoff-workload)
$(call add_sram_power_result,sultana_mdu_compact_eco,588,$(call sram_power_config,sultana_mdu_compact_eco,588),\
  $(COMPACT_ECO_FINAL).def,eco_588,$(FUNC_PERIOD_NS),ECO RTL,)
$(call add_sram_power_result,sultana_mdu_lp,258,$(call sram_power_config,sultana_mdu_lp,258),$(LP_FINAL).def,lp_258,\
  $(FUNC_PERIOD_NS),low-power RTL,)
$(call add_sram_power_result,sultana_mdu_lp,588,$(LP_CONFIG),$(LP_FINAL).def,lp_588,$(FUNC_PERIOD_NS),\
  low-power RTL,--signoff-workload)
$(call add_sram_power_result,sultana_mdu_fast,258,$(FAST_CONFIG),$(FAST_FINAL).def,fast_258,$(FAST_PERIOD_NS),\
  $(SRAM_POWER_FAST_RTL),--signoff-workload)
$(call add_sram_power_result,sultana_mdu_fast,735,$(call sram_power_config,sultana_mdu_fast,735),$(FAST_FINAL).def,\
  fast_735,$(FAST_PERIOD_NS),$(SRAM_POWER_FAST_RTL),)
$(call add_sram_power_result,sultana_mdu_m512,$(SRAM_POWER_M512_CTU_CYCLES),$(M512_CONFIG),$(M512_FINAL).def,m512_513,\
  $(FUNC_PERIOD_NS),derivative RTL,--signoff-workload,$(SRAM_POWER_M512_MACROS))
$(call add_sram_power_result,sultana_mdu_m512,588,$(call sram_power_config,sultana_mdu_m512,588),$(M512_FINAL).def,\
  m512_588,$(FUNC_PERIOD_NS),derivative RTL,,$(SRAM_POWER_M512_MACROS))

# Each run takes the threads of the whole budget, so none runs beside another
.NOTPARALLEL: $(SRAM_POWER_TABLE) $(SRAM_POWER_RESULTS)

$(SRAM_POWER_TABLE): $(SRAM_POWER_RESULTS) scripts/sram_power.py
	@python3 scripts/sram_power.py table $(SRAM_POWER_RESULTS) --output $@ > /dev/null
	@echo "sram-power: table in $@"

sram-power: $(SRAM_POWER_TABLE)
	@cat $(SRAM_POWER_TABLE)
