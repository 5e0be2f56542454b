# QUADTREE WALK
# A unit bench of the low-power quadtree engine, checked against a reference walk of the quadtree rules in the
# interface specification. quadtree-walk-base runs the same bench on the base's engine, which has no scan_en port.
.PHONY: quadtree-walk quadtree-walk-base

QUADTREE_WALK_OUT := build/lp/quadtree_walk
QUADTREE_WALK_ENGINE ?= rtl/lp/mdu_quadtree.sv
QUADTREE_WALK_ARGS ?= +seed=1
QUADTREE_WALK_RUN_ARGS = +period_ns=$(FUNC_PERIOD_NS) $(QUADTREE_WALK_ARGS)

# $(1) run name, $(2) design and bench files, $(3) parameters of the bench
define quadtree_walk
@mkdir -p $(QUADTREE_WALK_OUT)
@rm -f $(QUADTREE_WALK_OUT)/$(1).log
@echo "$(1) on $(filter %mdu_quadtree.sv,$(2)), log in $(QUADTREE_WALK_OUT)/$(1).log"
@$(call run_simulation,$(QUADTREE_WALK_OUT)/$(1).log,quadtree_walk_tb,$(2),$(3) $(QUADTREE_WALK_RUN_ARGS)); \
  status=$$?; log=$(QUADTREE_WALK_OUT)/$(1).log; \
  last=$$(tail -n 1 $$log 2> /dev/null); \
  grep -E '^(ERROR|quadtree walk)' $$log 2> /dev/null | head -20; \
  if [ $$status -ne 0 ] || [ "$$last" != "QUADTREE WALK PASS" ]; then \
    tail -n 3 $$log 2> /dev/null; echo "$(1): failed, the simulator ended with $$status"; exit 1; fi; \
  echo "$$last"
endef

quadtree-walk:
	$(call quadtree_walk,quadtree_walk,rtl/mdu_pkg.sv rtl/mdu_clock_gate.sv $(QUADTREE_WALK_ENGINE) tb/quadtree_walk_tb.sv,)

quadtree-walk-base:
	$(call quadtree_walk,quadtree_walk_base,rtl/mdu_pkg.sv rtl/mdu_quadtree.sv tb/quadtree_walk_tb.sv,$(call simulation_parameter,SCAN_PORT=0))
