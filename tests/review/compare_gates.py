# Copies of a clock gate against the gate: clock, enable and test enable sources
import csv, re, sys, collections
rows = list(csv.DictReader(open(sys.argv[1]), delimiter='\t'))
by = {r['gate']: r for r in rows}
copies = [r for r in rows if re.search(r'_c\d+$', r['gate'])]
differ = 0
for r in copies:
    b = by[re.sub(r'_c\d+$', '', r['gate'])]
    if (b['ena_source'], b['clk_source'], b['se_source']) != (r['ena_source'], r['clk_source'], r['se_source']):
        differ += 1
        print('differs', r['gate'], r['ena_source'], b['ena_source'])
print('gates', len(rows), 'copies', len(copies), 'copies differing from their gate', differ)
print('clock sources', dict(collections.Counter(r['clk_source'] for r in rows)))
print('test enable sources', dict(collections.Counter(r['se_source'] for r in rows)))
print('gates without registers or with other sinks', [r['gate'] for r in rows if r['registers'] == '0' or r['other_sinks']])
regs = [int(r['registers']) for r in rows]
print('registers behind a gate: min', min(regs), 'max', max(regs))
print('gated nets per gate: max', max(int(r['gated_nets']) for r in rows),
      'gates whose gated net drives registers directly (one net)', sum(1 for r in rows if r['gated_nets'] == '1'))
