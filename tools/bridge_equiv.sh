#!/bin/bash
set -euo pipefail

# The bridge with a patch applied against the reference written from the RTL
# bridge, both from their resets. The job cannot hold inputs to a protocol, so
# every input is free in every cycle.
patch=$(readlink -f "$1")
root=$(pwd)
work=$(readlink -f "$BRIDGE_EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in" "$work/copy/rtl"
cd "$work"

sources="rtl/tmc_clock_gate.sv rtl/tmc_sync.sv rtl/tmc_cfg_bridge.sv"
for source in $sources; do cp "$root/$source" copy/rtl/; done
patch -p1 --batch --forward --silent -d copy -i "$patch"

libs=()
for l in $BRIDGE_EQUIV_LIBS; do libs+=(--lib "$l"); done
read -r -a patterns <<< "$BRIDGE_EQUIV_DONT_USE"
dont_use=()
for d in "${patterns[@]}"; do dont_use+=(--dont-use "$d"); done

gatesyn --top tmc_cfg_bridge "${libs[@]}" "${dont_use[@]}" --same-polarity --threads 4 \
  --stages in/stages -o in/net.v $(for s in $sources; do echo "copy/$s"; done) > synth.log 2>&1 \
  || { tail -20 synth.log; exit 5; }
gatesyn ref --top tmc_cfg_bridge "${libs[@]}" --findings in/ref.findings -o in/ref.v \
  $(for s in $sources; do echo "$root/$s"; done) > ref.log 2>&1 || { tail -20 ref.log; exit 5; }
grep -h "FLOW-050" synth.log || true

list() { local out=""; for x in "$@"; do out+="${out:+, }'$x'"; done; echo "[$out]"; }
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tmc_cfg_bridge'
verilog_design2_top: 'tmc_cfg_bridge'
liberty_files: $(list $BRIDGE_EQUIV_LIBS)
mode: reset
reset: {rst_n: 0, hclk_rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
crossings: best_effort
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
budget_wall_s: 600
threads: 4
YAML

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Found difference\|Verdict" run.log || tail -5 run.log
exit $status
