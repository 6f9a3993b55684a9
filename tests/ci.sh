#!/usr/bin/env bash
# Runs every check of a landing and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

signoff_function() {
  signoff run signoff/tmc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

signoff_early() {
  make signoff-early
}

# The derivative's lock, design and testbench in the simulator that sign-off uses
signoff_function_h8() {
  signoff run signoff/tmc_top_h8.toml --only lock,design,bench --out build/signoff/ci_function_h8
}

# The sign-off bench, coverage and mutants run beside the flow.
signoff_function > "$logs/signoff_function.log" 2>&1 &
function_job=$!
signoff_function_h8 > "$logs/signoff_function_h8.log" 2>&1 &
function_h8_job=$!

step model make model-check
step bench make bench
step bench_four_state make bench-four-state
step bridge_unit make bridge-unit
step bridge_unit_broken make bridge-unit-broken
step reset_edges make reset-edges
step reset_edges_bad make reset-edges-bad
step reset_reach make reset-reach
step reset_reach_bad make reset-reach-bad
step reset_waits make reset-waits
step mask_mutants make mask-mutants
step hidden make hidden-runs
step derivative_top python3 rtl/gen_tmc_top_h8.py --check
step model_h8 make LEVEL=tmc_top_h8 model-check
step bench_h8 make LEVEL=tmc_top_h8 bench
step bench_h8_four_state make LEVEL=tmc_top_h8 bench-four-state
step flow make ci-flow
step flow_bad make check-flow-bad
step floorplan_bad make check-floorplan-bad
step xcheck_rtl make xcheck-rtl
step xcheck_broken make xcheck-broken
step xcheck_netlist make xcheck-netlist
step slvt make check-slvt
step slvt_bad make check-slvt-bad
step gds_layers_bad make check-gds-layers-bad
step scan make scan-sim
step scan_broken make scan-sim-broken
step early signoff_early

start=$SECONDS
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "pass  signoff_function (finished $((SECONDS - start)) s after the flow)"
else
  failed=$((failed + 1))
  failures+=(signoff_function)
  echo "FAIL  signoff_function"
fi
grep -E "^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF|survivor" "$logs/signoff_function.log" | sed 's/^/      /'

if wait "$function_h8_job"; then
  passed=$((passed + 1))
  echo "pass  signoff_function_h8"
else
  failed=$((failed + 1))
  failures+=(signoff_function_h8)
  echo "FAIL  signoff_function_h8"
fi
grep -E "^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF" "$logs/signoff_function_h8.log" | sed 's/^/      /'

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
