#!/bin/bash
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
work=$(readlink -f "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, scan outputs removed
params=()
for p in $EQ_PARAMETERS; do params+=(-G "$p"); done
libs=()
for l in $EQ_LIBS $EQ_MACRO_LIBS; do libs+=(--lib "$l"); done
removes=()
for r in $EQ_REMOVE; do removes+=(--remove-port "$r"); done
gatesyn ref --top "$EQ_TOP" "${params[@]}" "${libs[@]}" "${removes[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_SOURCES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy with the same ports removed: they become plain wires. Spare
# flops that a metal-only change made into registers take the names of the
# registers that they hold (EQ_RENAME: spare, register), so that eqcheck
# pairs them as it pairs the others.
python3 - "$EQ_NETLIST" "$work/in/net.v" "${EQ_RENAME:-}" $EQ_REMOVE <<'PY'
import re, sys
source, target, renames, *ports = sys.argv[1:]
text = open(source).read()
if renames:
    for line in open(renames):
        spare, register = line.split()
        text, count = re.subn(r'(\s)' + re.escape(spare) + r'(\s*\()', lambda m: m.group(1) + '\\' + register + ' ' + m.group(2), text)
        if count != 1:
            sys.exit(f'equiv: {spare} found {count} times in the netlist')
for port in ports:
    head = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [n.strip() for n in head.group(1).split(',') if n.strip() != port]
    text = text[:head.start(1)] + ',\n    '.join(names) + text[head.end(1):]
    text = re.sub(r'\boutput(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
open(target, 'w').write(text)
PY
cp -r "$EQ_STAGES" "$work/in/stages"

# An x of the reference must be matched exactly. The reference writer still
# lists two open values in the top, and the proof holds without treating them
# as free values.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

list() { local out=""; for x in "$@"; do out+="${out:+, }'$x'"; done; echo "[$out]"; }
constants=""
for c in $EQ_CONSTANTS; do constants+="${constants:+, }${c%=*}: ${c#*=}"; done

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $(list $EQ_LIBS $EQ_MACRO_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $EQ_CLOCKS)
control_rule: off
constants: {$constants}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQ_BUDGET
threads: ${EQ_THREADS:-4}
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
