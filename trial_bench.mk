# INTEGRATION TRIAL BENCH
# The top's bench is generated from the locked block bench. trial-bench-check fails when the committed copy differs
# from a fresh generation or the locked bench has changed. trial-bench-sim runs the design file's ten runs in the
# simulator, trial-bench runs them in sign-off with coverage and mutants.
.PHONY: trial-bench-generate trial-bench-check trial-bench-sim trial-bench

TRIAL_BENCH_DESIGN := designs/sultana_mdu_trial.json
TRIAL_BENCH_OUT := build/trial_bench
TRIAL_BENCH_SIM_OUT := $(TRIAL_BENCH_OUT)/sim

trial-bench-generate:
	@python3 scripts/trial_bench.py

trial-bench-check:
	@python3 scripts/trial_bench.py --check

# Each run is named as sign-off names it (test=late_headers,seed=1). The runs go side by side on one thread each.
trial-bench-sim: private SIMULATION_THREADS := 1
trial-bench-sim: trial-bench-check
	@rm -rf $(TRIAL_BENCH_SIM_OUT) && mkdir -p $(TRIAL_BENCH_SIM_OUT)
	@python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	  print(" ".join(bench["files"])); \
	  [print(args.replace("+", "").replace(" ", ","), args) for args in bench["plusargs"]]' \
	  $(TRIAL_BENCH_DESIGN) > $(TRIAL_BENCH_SIM_OUT)/runs.txt
	@files="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRIAL_BENCH_DESIGN))"; \
	  bench="$$(head -n 1 $(TRIAL_BENCH_SIM_OUT)/runs.txt)"; \
	  echo "trial-bench-sim: $$(($$(wc -l < $(TRIAL_BENCH_SIM_OUT)/runs.txt) - 1)) runs, logs in $(TRIAL_BENCH_SIM_OUT)"; \
	  while read -r name args; do \
	    ( $(call run_simulation,$(TRIAL_BENCH_SIM_OUT)/$$name.log,sultana_mdu_trial_tb,$$files $$bench,$$args +period_ns=$(FUNC_PERIOD_NS)); \
	      echo $$? > $(TRIAL_BENCH_SIM_OUT)/$$name.status ) & \
	  done < <(tail -n +2 $(TRIAL_BENCH_SIM_OUT)/runs.txt); wait
	@failed=0; \
	  while read -r name args; do \
	    log=$(TRIAL_BENCH_SIM_OUT)/$$name.log; \
	    status=$$(cat $(TRIAL_BENCH_SIM_OUT)/$$name.status 2> /dev/null); \
	    if [ "$$status" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "$$name: BENCH PASS, $$(grep -m 1 '^INFO worst latency' $$log | sed 's/^INFO //')"; \
	    else \
	      grep '^ERROR' $$log 2> /dev/null | head -3; grep -E '^[0-9]+ errors' $$log 2> /dev/null || tail -n 3 $$log 2> /dev/null; \
	      echo "$$name: failed, the simulator ended with $${status:-no status}"; failed=1; \
	    fi; \
	  done < <(tail -n +2 $(TRIAL_BENCH_SIM_OUT)/runs.txt); \
	  grep -h '^FIGURE' $(TRIAL_BENCH_SIM_OUT)/test=workload.log 2> /dev/null; \
	  [ $$failed -eq 0 ] && echo "TRIAL BENCH SIM PASS" || { echo "TRIAL BENCH SIM FAIL"; exit 1; }

trial-bench: trial-bench-check
	signoff run signoff/sultana_mdu_trial.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(TRIAL_BENCH_OUT)/sig
