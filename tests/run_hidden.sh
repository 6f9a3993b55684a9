#!/usr/bin/env bash
# Runs the random events at other HIDDEN values than the top's default.
# Arguments are HIDDEN:case pairs; the default checks both ends of the accepted range.
# BENCH_FILES names another file list, for example one with a modified copy of a unit.
set -euo pipefail
cd "$(dirname "$0")/.."
files=${BENCH_FILES:-tests/bench.f}

pairs=("$@")
if [ ${#pairs[@]} -eq 0 ]; then
  pairs=(4:hidden4 8:hidden8)
fi

status=0
for pair in "${pairs[@]}"; do
  hidden=${pair%%:*}
  case_name=${pair#*:}
  folder=build/bench/hidden$hidden
  mkdir -p "$folder"

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DTMC_HIDDEN="$hidden" \
    --top-module tmc_tb -f "$files" --Mdir "$folder/obj" -o tmc_tb -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$folder/build.log" 2>&1 || {
    echo "HIDDEN $hidden: build failed, see $folder/build.log"
    status=1
    continue
  }

  log=$folder/run.$case_name.log
  "$folder/obj/tmc_tb" +test=random +case="$case_name" +period_ns=1.0 > "$log" 2>&1 || true
  verdict=$(grep -v '^FIGURE \|^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "HIDDEN $hidden, case $case_name: pass"
  else
    echo "HIDDEN $hidden, case $case_name: FAIL ($verdict), see $log"
    status=1
  fi
done
exit $status
