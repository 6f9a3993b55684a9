#!/usr/bin/env bash
# Builds the testbench once and runs every sign-off run, four at a time.
# Usage: tests/run_bench.sh [verilator|simulator] [test ...]
# The simulator's command comes from SIMULATOR_COMMAND, which the tools include sets; it gets the file list,
# the top and the plusargs.
# BENCH_FILES names another file list, for example one with a modified copy of the RTL, BENCH_TOP its bench
# module, and BENCH_FOLDER the folder for its build and logs.
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload random errors core_reset hclk_reset run_control ahb bridge_reset large ties station_mask mask_review)
fi
files=${BENCH_FILES:-tests/bench.f}
top=${BENCH_TOP:-tmc_tb}
folder=${BENCH_FOLDER:-build/bench/$simulator}
mkdir -p "$folder"

if [ "$simulator" = simulator ] && [ -z "${SIMULATOR_COMMAND:-}" ]; then
  echo "SIMULATOR_COMMAND is not set"
  exit 1
fi
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module "$top" -f "$files" --Mdir "$folder/obj" -o "$top" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$folder/build.log" 2>&1 || {
    echo "build failed, see $folder/build.log"
    exit 1
  }
fi

run_one() {
  local test=$1
  local log=$folder/run.$test.log
  local start end
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$folder/obj/$top" +test="$test" +period_ns=1.0 > "$log" 2>&1 || true
  else
    $SIMULATOR_COMMAND -f "$files" --top "$top" +test="$test" +period_ns=1.0 > "$log" 2>&1 || true
  fi
  end=$(date +%s.%N)
  local verdict
  verdict=$(grep -v '^FIGURE \|^- \|^SIGNOFF ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=pass
  else
    verdict="FAIL: $(grep -m1 'BENCH FAIL\|%Error\|ERROR' "$log" || echo "$verdict")"
  fi
  printf '%-13s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
}
export -f run_one
export files top folder simulator SIMULATOR_COMMAND

printf '%s\n' "${tests[@]}" | xargs -P 4 -I{} bash -c 'run_one {}' | tee "$folder/summary.txt"
grep -h '^FIGURE' "$folder"/run.*.log | sort | uniq || true
if [ "$simulator" = verilator ]; then
  total=$(cat "$folder"/run.*.log | awk '/Verilator: cpu/ {sum += $4} END {printf "%.1f", sum}')
  echo "simulation cpu time of all runs: $total s"
fi
passed=$(grep -c ' pass$' "$folder/summary.txt" || true)
failed=$(( ${#tests[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
