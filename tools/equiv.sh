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
import os, re, sys
source, target, renames, *ports = sys.argv[1:]
text = open(source).read()
if renames:
    for line in open(renames):
        spare, register = line.split()
        text, count = re.subn(r'(\s)' + re.escape(spare) + r'(\s*\()', lambda m: m.group(1) + '\\' + register + ' ' + m.group(2), text)
        if count != 1:
            sys.exit(f'equiv: {spare} found {count} times in the netlist')
# EQ_DROP: instances of unused spare flops, left out of the copy. Each must
# have its data pin on a spare tie net and its output read by scan inputs
# alone: scan_en, held at 0, selects no scan input, so
# the copy joins the chain past the flop and computes what the netlist does.
drop = os.environ.get('EQ_DROP', '')
if drop:
    instance = re.compile(r'\n\s*(\w+)\s+(\\\S+ |\S+)\s*\((?P<pins>[^;]*?)\);')
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)')
    readers, outputs = {}, {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        for key, net in pin.findall(match.group('pins')):
            readers.setdefault(net.strip(), []).append((name, key, cell))
            if key == 'Y':
                outputs[name] = net.strip()
    def scan_only(net, seen):
        """The net reaches scan inputs alone, through buffers of the chain's hold repair."""
        for name, key, cell in readers.get(net, []):
            if name in seen or key == 'SI':
                continue
            if key == 'A' and re.match(r'(BUF|HB)', cell) and name in outputs:
                seen.add(name)
                if not scan_only(outputs[name], seen):
                    return False
                continue
            if key not in ('Y',):
                return False
        return True
    bridges = []
    def bypass(match):
        name = match.group(2).strip()
        pins = {key: net.strip() for key, net in pin.findall(match.group('pins'))}
        if not re.fullmatch(r'spare_g\d+_tielo', pins.get('D', '')):
            sys.exit(f'equiv: FAIL {name} matches EQ_DROP, but its data pin is on {pins.get("D")}, not a spare tie net')
        if 'SI' not in pins or 'QN' not in pins or not scan_only(pins['QN'], {name}):
            sys.exit(f'equiv: FAIL {name} matches EQ_DROP, but its output {pins.get("QN")} reaches more than scan inputs')
        bridges.append(f'  assign {pins["QN"]} = {pins["SI"]};')
        return '\n'
    text = instance.sub(lambda m: bypass(m) if re.fullmatch(drop, m.group(2).strip()) else m.group(0), text)
    if not bridges:
        sys.exit(f'equiv: FAIL no instance matches EQ_DROP {drop}')
    text = re.sub(r'\nendmodule', '\n' + '\n'.join(bridges) + '\nendmodule', text, count=1)
    print(f'equiv: {len(bridges)} unused spare flops left out of the netlist copy, their chains joined past them')
# EQ_MERGE: copies of clock gates (instances NAME_cN of a gate NAME, the
# cluster copies of the tree), each merged into its gate in the copy: the
# registers behind a copy are clocked from the gate's output instead. A copy
# is merged only if both are clock gate cells whose enable and test enable
# come from the same nets through buffers (or pairs of inverters) alone and
# whose clocks reach the
# same clock port through buffers alone, so that both give the same gated
# clock; otherwise the check fails.
merge = os.environ.get('EQ_MERGE', '')
if merge:
    instance = re.compile(r'\n\s*(\w+)\s+(\\\S+ |\S+)\s*\((?P<pins>[^;]*?)\);')
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)')
    cells, connections, drivers = {}, {}, {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {key: net.strip() for key, net in pin.findall(match.group('pins'))}
        cells[name], connections[name] = cell, pins
        for key in ('Y', 'GCLK'):
            if key in pins:
                drivers[pins[key]] = name
    def source(net):
        """The net that a net comes from through buffers and pairs of inverters alone."""
        for _ in range(256):
            name = drivers.get(net)
            if name is not None and re.match(r'BUF', cells[name]):
                net = connections[name]['A']
                continue
            if name is not None and re.match(r'INV', cells[name]):
                first = drivers.get(connections[name]['A'])
                if first is not None and re.match(r'INV', cells[first]):
                    net = connections[first]['A']
                    continue
            return net
        return None
    def root(net):
        """The net that a net comes from through buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(256):
            name = drivers.get(net)
            if name is not None and re.match(r'(BUF|INV)', cells[name]):
                inverted ^= cells[name].startswith('INV')
                net = connections[name]['A']
                continue
            return net, inverted
        return None, inverted
    def clock_root(net):
        """The port that a clock net reaches through buffers alone, or None."""
        net = source(net)
        return net if net is not None and net not in drivers else None
    renamed = {}
    copies = []
    for name, cell in cells.items():
        found = re.fullmatch(merge, name.lstrip('\\'))
        if not found or not cell.startswith('ICG'):
            continue
        gate = name[:name.rindex('_c')]
        if gate not in cells:
            gate_escaped = gate + ' ' if name.startswith('\\') else gate
            gate = gate_escaped if gate_escaped in cells else gate
        if gate not in cells or not cells[gate].startswith('ICG'):
            sys.exit(f'equiv: FAIL {name} matches EQ_MERGE, but no clock gate {gate} is in the netlist')
        mine, theirs = connections[name], connections[gate]
        for key in ('ENA', 'SE'):
            if root(mine.get(key)) != root(theirs.get(key)):
                sys.exit(f'equiv: FAIL {name} matches EQ_MERGE, but its {key} comes from {root(mine.get(key))}, '
                         f'that of {gate} from {root(theirs.get(key))}')
        roots = {clock_root(mine.get('CLK', '')), clock_root(theirs.get('CLK', ''))}
        if len(roots) != 1 or None in roots:
            sys.exit(f'equiv: FAIL {name} matches EQ_MERGE, but its clock and that of {gate} reach {sorted(map(str, roots))}')
        renamed[mine['GCLK']] = theirs['GCLK']
        copies.append(name)
    if not copies:
        sys.exit(f'equiv: FAIL no clock gate copy matches EQ_MERGE {merge}')
    def rewrite(match):
        name = match.group(2).strip()
        if name in copies:
            return '\n'
        body = pin.sub(lambda p: f'.{p.group(1)}({renamed.get(p.group(2).strip(), p.group(2).strip())} )'
                       if p.group(2).strip() in renamed else p.group(0), match.group('pins'))
        return match.group(0).replace(match.group('pins'), body)
    text = instance.sub(rewrite, text)
    print(f'equiv: {len(copies)} clock gate copies merged into their gates in the netlist copy')
for port in ports:
    head = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [n.strip() for n in head.group(1).split(',') if n.strip() != port]
    text = text[:head.start(1)] + ',\n    '.join(names) + text[head.end(1):]
    text = re.sub(r'\boutput(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
open(target, 'w').write(text)
PY
# EQ_STAGES: one or more folders of synthesis stages, the hints of the search
hints=()
n=0
for stages in $EQ_STAGES; do
  n=$((n + 1))
  cp -r "$stages" "$work/in/stages$n"
  hints+=("in/stages$n")
done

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
hints: $(list "${hints[@]}")
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQ_BUDGET
threads: ${EQ_THREADS:-4}
YAML
# EQ_CLONED_GATES=allow: registers may be clocked through copies of the
# reference's clock gates (the cluster copies of the tree, specification
# Clocking); the pass line names the key.
if [ -n "${EQ_CLONED_GATES:-}" ]; then
  printf 'cloned_gates: %s\n' "$EQ_CLONED_GATES" >> "$work/job.yaml"
fi
# EQ_RESET: the resets (PORT=VALUE), held for EQ_RESET_CYCLES ticks at the
# start; the claim is then that the netlist acts as the RTL from a reset.
if [ -n "${EQ_RESET:-}" ]; then
  resets=""
  for r in $EQ_RESET; do resets+="${resets:+, }${r%=*}: ${r#*=}"; done
  printf 'reset: {%s}\nreset_cycles: %s\n' "$resets" "${EQ_RESET_CYCLES:-4}" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
