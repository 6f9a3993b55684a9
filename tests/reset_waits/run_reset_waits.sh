#!/usr/bin/env bash
# Usage: tests/reset_waits/run_reset_waits.sh [verilator|simulator] [subset|full|short]
# RESET_WAITS_RTL names the RTL folder (default rtl), RESET_WAITS_FOLDER the folder for the build and
# the logs, and RESET_WAITS_MAX_EXCESS a limit on the wait states over the interface table.
# The simulator's command comes from SIMULATOR_COMMAND, which the tools include sets.
set -euo pipefail
cd "$(dirname "$0")/../.."

simulator=${1:-verilator}
sweep=${2:-subset}
rtl=${RESET_WAITS_RTL:-rtl}
folder=${RESET_WAITS_FOLDER:-build/reset_waits}
top=tmc_reset_waits_tb
mkdir -p "$folder"

if [ "$simulator" = simulator ] && [ -z "${SIMULATOR_COMMAND:-}" ]; then
  echo "SIMULATOR_COMMAND is not set"
  exit 1
fi
if [ ! -f "$rtl/tmc_top.sv" ]; then
  echo "no tmc_top.sv in $rtl"
  exit 1
fi

# The bench's file list with the RTL taken from the chosen folder
files=$folder/files.f
{
  grep -v '^tb/tmc_tb.sv$' tests/bench.f | sed "s#^rtl/#$rtl/#"
  echo tests/reset_waits/tmc_reset_waits_tb.sv
} > "$files.new"
cmp -s "$files.new" "$files" || mv "$files.new" "$files"
rm -f "$files.new"

# SWEEPS
# Each job is one hclk phase, a range of cut access kinds and a range of reset lengths
# (first, last, step). Phase 0.0 puts the hclk edges on core clock edges. Steps of 3 reach
# every position against the four core cycles of an hclk cycle.
phases=(0.0 0.3 0.7)
cuts=("0 0" "1 1" "2 2" "3 3" "4 4" "5 5" "6 6" "7 7")
case $sweep in
  full)   lengths=("1 40 1"); offset_step=1 ;;
  subset) lengths=("1 16 1" "19 40 3"); offset_step=3 ;;
  short)  lengths=("1 16 5" "24 40 16"); offset_step=5; cuts=("0 7") ;;
  *) echo "unknown sweep $sweep"; exit 1 ;;
esac

jobs=$folder/jobs.txt
: > "$jobs"
for phase in "${phases[@]}"; do
  for cut in "${cuts[@]}"; do
    for range in "${lengths[@]}"; do
      echo "$phase $cut $range" >> "$jobs"
    done
  done
done

# Verilator builds again only when a source is newer than the binary
binary=$folder/obj/$top
if [ "$simulator" = verilator ] && { [ ! -x "$binary" ] || [ -n "$(find $(cat "$files") -newer "$binary")" ]; }; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module "$top" -f "$files" --Mdir "$folder/obj" -o "$top" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$folder/build.log" 2>&1 || {
    echo "build failed, see $folder/build.log"
    exit 1
  }
fi

run_one() {
  local phase=$1 cut_first=$2 cut_last=$3 first=$4 last=$5 step=$6
  local log=$folder/run.p$phase.c$cut_first-$cut_last.l$first-$last.log
  local arguments=(+phase_ns="$phase" +cut_first="$cut_first" +cut_last="$cut_last" +length_first="$first"
                   +length_last="$last" +length_step="$step" +offset_step="$offset_step")
  if [ "$simulator" = verilator ]; then
    "$folder/obj/$top" "${arguments[@]}" > "$log" 2>&1 || true
  else
    $SIMULATOR_COMMAND -f "$files" --top "$top" "${arguments[@]}" > "$log" 2>&1 || true
  fi
  echo "$log: $(grep -m1 '^SWEEP ' "$log" || echo 'no verdict')"
}
export -f run_one
export folder simulator top files offset_step SIMULATOR_COMMAND

rm -f "$folder"/run.*.log
start=$(date +%s)
xargs -P 4 -L 1 bash -c 'run_one "$@"' _ < "$jobs" > "$folder/verdicts.txt"
end=$(date +%s)
grep -v ': SWEEP PASS$' "$folder/verdicts.txt" || true

limit=()
if [ -n "${RESET_WAITS_MAX_EXCESS:-}" ]; then
  limit=(--max-excess "$RESET_WAITS_MAX_EXCESS")
fi
status=0
python3 tests/reset_waits/summarize.py "${limit[@]}" "$folder"/run.*.log | tee "$folder/summary.txt" || status=1
if [ "$simulator" = verilator ]; then
  cpu=$(cat "$folder"/run.*.log | awk '/Verilator: cpu/ {sum += $4} END {printf "%.1f", sum}')
  echo "simulation cpu time of all runs: $cpu s, wall time $((end - start)) s"
else
  echo "wall time $((end - start)) s"
fi
exit $status
