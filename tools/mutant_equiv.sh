#!/bin/bash
set -euo pipefail

# A mutant of one module is proved against the module as written in both
# directions (mode replace: every power-up of the netlist acts as some power-up of
# the reference), so neither side can show the ports anything the other cannot.
# MUT_EXPECT=equal passes only when both directions exit 0, and
# MUT_EXPECT=different only when one of them exits 1. Exit 2 (no answer) fails.
work=$(readlink -f "$MUT_WORK")
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
for source in $MUT_SOURCES; do
  cp "$source" "$work/golden/"
  cp "$source" "$work/mutant/"
done
patch -s -d "$work/mutant" -p2 < "$MUT_PATCH"

libs=()
for l in $MUT_LIBS; do libs+=(--lib "$l"); done
list() { local out=""; for x in "$@"; do out+="${out:+, }'$x'"; done; echo "[$out]"; }

# The tool refuses inputs in its working folder, so each direction keeps them one level below.
prove() {
  local name=$1 reference=$2 netlist=$3
  local folder=$work/$name
  mkdir -p "$folder/in"
  gatesyn ref --top "$MUT_TOP" "${libs[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" \
    "$work/$reference"/*.sv > "$folder/ref.log" 2>&1 || { tail -5 "$folder/ref.log"; return 5; }
  gatesyn --top "$MUT_TOP" "${libs[@]}" --same-polarity --stages "$folder/in/stages" -o "$folder/in/net.v" \
    "$work/$netlist"/*.sv > "$folder/synth.log" 2>&1 || { tail -5 "$folder/synth.log"; return 5; }
  cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$MUT_TOP'
verilog_design2_top: '$MUT_TOP'
liberty_files: $(list $MUT_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $MUT_CLOCKS)
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $MUT_BUDGET
threads: 4
YAML
  local status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  echo "$name: exit $status, $(grep -o 'Verdict: .*' "$folder/run.log" | cut -c1-100)"
  return $status
}

forward=0
backward=0
prove mutant_against_rtl golden mutant || forward=$?
prove rtl_against_mutant mutant golden || backward=$?

case "$MUT_EXPECT" in
  equal)     [ $forward -eq 0 ] && [ $backward -eq 0 ] ;;
  different) { [ $forward -eq 1 ] || [ $backward -eq 1 ]; } && [ $forward -ne 2 ] && [ $backward -ne 2 ] ;;
  *)         echo "MUT_EXPECT must be equal or different"; exit 1 ;;
esac
