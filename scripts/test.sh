#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# STEPS
# The flow stops at a constraint that matches nothing, an endpoint without timing, an illegal macro or a supply pin
# on no supply net; the later steps then fail too.
step tools make tools
step bench make bench
step eco-bench make eco-bench ECO_BENCH_CHECKS=lock,design,bench
step flow make place
step reset-xcheck make reset-xcheck
step test-mode-exit make test-mode-exit
step stopped-read-reset make stopped-read-reset
step command-decoder make command-decoder
step port-rules make port-rules
step revision-port-rules make revision-port-rules
step scan-sim make scan-sim
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step compact-bench make compact-bench
step compact-flow make compact-place
step compact-early make compact-early
step compact-floorplan make compact-check-floorplan
step compact-eco-bench make compact-eco-bench
step lp-bench make lp-bench
step lp-gate-check make lp-gate-check
step quadtree-walk make quadtree-walk
step lp-flow make lp-place
step lp-early make lp-early
step lp-floorplan make lp-check-floorplan
step lp-outline make lp-check-outline
step lp-equivalence make lp-equivalence
step copy-check make copy-check
step fast-bench make fast-bench
step fast-flow make fast-place
step fast-early make fast-early
step fast-floorplan make fast-check-floorplan
step fast-outline make fast-check-outline
step fast-equivalence make fast-equivalence
step m512-bench make m512-bench
step m512-stopped-read-reset make m512-stopped-read-reset
step m512-command-decoder make m512-command-decoder
step m512-flow make m512-place
step m512-early make m512-early
step m512-floorplan make m512-check-floorplan
step m512-outline make m512-check-outline
step m512-equivalence make m512-equivalence
step m512-reset-xcheck make m512-reset-xcheck
step trial-bench-check make trial-bench-check
step trial-bench make trial-bench-sim
step trial-views make views-base
step trial-flow make trial-place
step trial-gds make trial-gds
step trial-clock make trial-parasitics trial-check-clock
step trial-pin-access make trial-pin-access
step trial-budgets make trial-budgets

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
