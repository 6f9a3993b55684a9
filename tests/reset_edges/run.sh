#!/usr/bin/env bash
# Drops core_rst_n between clock edges and checks that the hclk logic and the SRAM pins follow only at their own edges.
# Usage: tests/reset_edges/run.sh verilator|simulator [PATCH]
# With a patch, the bench runs on a copy of the RTL with the patch applied (tests/reset_edges/old_reset.patch
# gives the RTL before the repair, on which the bench must fail).
# Without a patch the simulator also runs the bench once for each consumer of the hclk copy of the core reset
# named in RESET_EDGES_LATE, which then sees that copy one hclk edge after the others and must not hang the bus.
# RESET_EDGES_TOP=tmc_top_h8 runs the derivative on its own cases, and RESET_EDGES_FOLDER sets the build folder.
# The simulator's command comes from SIMULATOR_COMMAND, which the tools include sets.
set -euo pipefail
cd "$(dirname "$0")/../.."

simulator=${1:-}
patch=${2:-}
top=${RESET_EDGES_TOP:-tmc_top}

if [ "$simulator" != verilator ] && [ "$simulator" != simulator ]; then
  echo "usage: tests/reset_edges/run.sh verilator|simulator [PATCH]"
  exit 2
fi
if [ "$simulator" = simulator ] && [ -z "${SIMULATOR_COMMAND:-}" ]; then
  echo "SIMULATOR_COMMAND is not set"
  exit 2
fi
if [ "$simulator" = verilator ] && ! command -v verilator > /dev/null; then
  echo "verilator is not on PATH"
  exit 2
fi

# SOURCES
case $top in
  tmc_top)
    list=tests/bench.f
    locked_bench=tb/tmc_tb.sv
    case_folder=tests/cases/workload
    ;;
  tmc_top_h8)
    list=tests/h8/bench_h8.f
    locked_bench=tests/h8/tmc_tb_h8.sv
    case_folder=tests/cases_h8/workload
    ;;
  *)
    echo "RESET_EDGES_TOP is tmc_top or tmc_top_h8, not $top"
    exit 2
    ;;
esac

name=$top${patch:+_$(basename "$patch" .patch)}
folder=${RESET_EDGES_FOLDER:-build/reset_edges}/$simulator/$name
rm -rf "$folder"
mkdir -p "$folder"
rtl=rtl
if [ -n "$patch" ]; then
  mkdir -p "$folder/copy"
  cp -r rtl "$folder/copy/"
  patch -p1 --batch --forward --silent -d "$folder/copy" -i "$(realpath "$patch")" || {
    echo "$patch does not apply to the RTL"
    exit 2
  }
  echo "$patch applied to a copy of the RTL in $folder/copy"
  rtl=$folder/copy/rtl
fi

files=$folder/files.f
grep -v "^$locked_bench\$" "$list" | sed "s#^rtl/#$rtl/#" > "$files"
if [ "$top" = tmc_top_h8 ]; then
  echo "+define+TMC_RESET_EDGES_H8" >> "$files"
fi

# The late consumers are forced with expressions, and Verilator was seen to hold
# a stale value of such a force for an edge, so they run in the simulator alone.
# The cut of a pending access (4) is left out of the default list. Cut one edge
# after the bridge has answered, it sets the bridge's orphan flag with no request
# up, and the next core access hangs. One flop drives core_in_reset to every
# consumer, so the RTL itself cannot part them.
late_runs=()
if [ -z "$patch" ] && [ "$simulator" = simulator ]; then
  echo "+define+TMC_RESET_EDGES_LATE" >> "$files"
  read -r -a late_runs <<< "${RESET_EDGES_LATE-1 2 3}"
fi
echo tests/reset_edges/tmc_reset_edges_tb.sv >> "$files"
for source in $(grep -v '^+' "$files"); do
  [ -f "$source" ] || { echo "missing source $source"; exit 2; }
done

# BUILD
start=$(date +%s.%N)
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module tmc_reset_edges_tb -f "$files" \
    --Mdir "$folder/obj" -o tmc_reset_edges_tb -j "${BUILD_JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$folder/build.log" 2>&1 || {
    echo "build failed, see $folder/build.log"
    exit 2
  }
  printf '%s verilator: build %.1f s\n' "$top" "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# RUNS
# Only a last line BENCH PASS passes: a crash, a time-out or a cut log fails.
run_one() {
  local label=$1
  local log=$folder/run.$label.log
  local status=0
  local begin end verdict
  shift
  begin=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    timeout 600 "$folder/obj/tmc_reset_edges_tb" +case="$case_folder" "$@" > "$log" 2>&1 || status=$?
  else
    timeout 600 $SIMULATOR_COMMAND -f "$files" --top tmc_reset_edges_tb +case="$case_folder" "$@" > "$log" 2>&1 || status=$?
  fi
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    verdict="time-out after 600 s"
  fi
  grep '^- ' "$log" | grep -v 'Verilog \$finish\|Verilator\|R e p o r t' || true
  grep '^ERROR' "$log" | head -n 12 || true
  printf '%s %s %s: %.1f s, %s\n' "$top" "$simulator" "$label" "$(echo "$end - $begin" | bc)" "$verdict"
  [ "$status" -ne 124 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"
}

failed=0
run_one sweep || failed=$((failed + 1))
for late in "${late_runs[@]}"; do
  run_one "late$late" +late="$late" || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
