#!/usr/bin/env bash
# Proves the bridge with a patch applied equal to the RTL at every port of the bridge, under the
# protocol that the AHB slave and the load bus units keep.
# Usage: tests/formal/run_bridge_proof.sh TASK PATCH [differ]   (TASK is a task of bridge_mutant.sby)
# With differ, the task must find a trace in which the two bridges differ.
set -euo pipefail
cd "$(dirname "$0")/../.."

task=$1
patch=$2
expect=${3:-equal}
work=build/bridge_unit/formal/$task
rm -rf "$work"
mkdir -p "$work/copy/rtl"

cp rtl/tmc_cfg_bridge.sv "$work/copy/rtl/"
patch -p1 --batch --forward --silent -d "$work/copy" -i "$PWD/$patch" || {
  echo "$patch does not apply to the RTL"
  exit 2
}
sed 's/^module tmc_cfg_bridge (/module tmc_cfg_bridge_mutant (/' "$work/copy/rtl/tmc_cfg_bridge.sv" > "$work/mutant.sv"
cp rtl/tmc_clock_gate.sv rtl/tmc_sync.sv rtl/tmc_cfg_bridge.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  tests/formal/bridge_miter.sv tests/formal/bridge_mutant.sby "$work/"

cd "$work"
status=0
timeout "${PROOF_SECONDS:-1200}" sby -f bridge_mutant.sby "$task" > sby.log 2>&1 || status=$?
grep -h "summary\|Status\|DONE\|Assert failed\|ERROR" sby.log | tail -n 8 || true
if [ "$expect" = differ ]; then
  if grep -q "DONE (FAIL" sby.log; then
    echo "$task: the bridges differ, as expected; trace in $work"
    exit 0
  fi
  echo "$task: no difference found (exit $status), see $work/sby.log"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" sby.log; then
  echo "proof of $task: not proved (exit $status), see $work/sby.log"
  exit 1
fi
echo "proof of $task: proved"
