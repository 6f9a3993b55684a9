#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

folder=${1:-build/review_gating}
events=${GATING_EVENTS:-80}
if [ -z "${SIMULATOR_COMMAND:-}" ]; then
  echo "SIMULATOR_COMMAND is not set"
  exit 1
fi
mkdir -p "$folder"

units=(rtl/tmc_clock_gate.sv rtl/tmc_sram_128x64.sv rtl/tmc_mac_pe.sv rtl/tmc_mlp_array.sv rtl/tmc_output_layer.sv)
models=(tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram7_128x64.sv tests/review/gating/tmc_gating_tb.sv)

# Prints pass or FAIL with the first error of one run.
run() {
  local log=$1 hidden=$2
  shift 2
  $SIMULATOR_COMMAND -G HIDDEN="$hidden" "$@" "${models[@]}" --top tmc_gating_tb +events="$events" > "$log" 2>&1 || true
  if grep -q '^GATING PASS' "$log" && ! grep -qi 'error' "$log"; then
    echo pass
  else
    echo "FAIL: $(grep -m1 -i 'error\|GATING FAIL' "$log" || tail -n 1 "$log")"
  fi
}

# RTL AT EVERY WIDTH
status=0
for hidden in 4 6 8; do
  pairs=$folder/rtl_hidden$hidden.pairs
  rm -f "$pairs"
  verdict=$(run "$folder/rtl_hidden$hidden.log" "$hidden" "${units[@]}" +pairs="$pairs")
  grep -h '^gating:' "$folder/rtl_hidden$hidden.log" || true
  echo "RTL, HIDDEN $hidden: $verdict"
  [ "$verdict" = pass ] || status=1
  python3 tests/review/gating/check_model.py "$pairs" "$hidden" || status=1
done

# BAD COPIES
# Each copy of the RTL must fail.
for case in tests/cases/gating_*/; do
  name=$(basename "$case")
  copy=$folder/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "${units[@]}" "$copy/rtl/"
  for patch in "$case"*.patch; do
    patch -p1 --batch --forward --quiet -d "$copy" -i "$PWD/$patch" || { echo "$name: patch does not apply"; status=1; continue 2; }
  done
  verdict=$(run "$folder/$name.log" 6 "${units[@]/#rtl/$copy/rtl}")
  echo "$name: $verdict"
  case $verdict in
    FAIL*) ;;
    *) echo "$name: the bad copy passed"; status=1 ;;
  esac
  while read -r finding; do
    grep -qF "$finding" "$folder/$name.log" || { echo "$name: missed: $finding"; status=1; }
  done < "$case/expected.txt"
done
exit $status
