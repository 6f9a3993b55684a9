#!/usr/bin/env bash
# Runs the configuration bridge's unit testbench for several seeds.
# Usage: tests/run_bridge_unit.sh verilator|simulator [PATCH]
# With a patch, the bench runs on a copy of the RTL in build/bridge_unit/ with the patch applied.
# The simulator's command comes from SIMULATOR_COMMAND, which the tools include sets.
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
patch=${2:-}
read -r -a seeds <<< "${BRIDGE_SEEDS:-1 2 3 4}"

if [ "$simulator" != verilator ] && [ "$simulator" != simulator ]; then
  echo "usage: tests/run_bridge_unit.sh verilator|simulator [PATCH]"
  exit 2
fi
if [ "$simulator" = simulator ] && [ -z "${SIMULATOR_COMMAND:-}" ]; then
  echo "SIMULATOR_COMMAND is not set"
  exit 2
fi

# SOURCES
files=tests/bridge_unit.f
folder=build/bridge_unit/$simulator/rtl
if [ -n "$patch" ]; then
  folder=build/bridge_unit/$simulator/$(basename "$(dirname "$patch")")
  rm -rf "$folder/copy"
  mkdir -p "$folder/copy/rtl"
  cp rtl/*.sv "$folder/copy/rtl/"
  patch -p1 --batch --forward --silent -d "$folder/copy" -i "$PWD/$patch" || {
    echo "$patch does not apply to the RTL"
    exit 2
  }
  echo "$patch applied to a copy of the RTL in $folder/copy"
  sed "s#^rtl/#$folder/copy/rtl/#" tests/bridge_unit.f > "$folder/files.f"
  files=$folder/files.f
fi
mkdir -p "$folder"

# BUILD
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module tmc_cfg_bridge_tb -f "$files" \
    --Mdir "$folder/obj" -o tmc_cfg_bridge_tb -j "${BUILD_JOBS:-4}" > "$folder/build.log" 2>&1 || {
    echo "build failed, see $folder/build.log"
    exit 2
  }
fi

# RUNS
passed=0
for seed in "${seeds[@]}"; do
  log=$folder/run.seed$seed.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$folder/obj/tmc_cfg_bridge_tb" +seed="$seed" > "$log" 2>&1 || true
  else
    $SIMULATOR_COMMAND -f "$files" --top tmc_cfg_bridge_tb +seed="$seed" > "$log" 2>&1 || true
  fi
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict="FAIL: $(grep -m1 '^ERROR\|%Error\|BENCH FAIL' "$log" || echo "$verdict")"
  fi
  printf 'seed %-3s %6.1f s  %s\n' "$seed" "$(echo "$end - $start" | bc)" "$verdict"
  grep -h '^requests found\|^accesses dropped' "$log" | sed 's/^/         /' || true
  grep '^ERROR' "$log" | sed -n '2,3s/^/         /p' || true
done

failed=$(( ${#seeds[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
