# Per SRAM: clock arrival against the mean register arrival, worst slack at its inputs
import csv, sys
import re
def mean_of(prefix):
    for line in open(prefix + '.log'):
        m = re.search(r'core_clk mean register arrival ([0-9.]+) ps', line)
        if m:
            return float(m.group(1))
for prefix in sys.argv[1:]:
    pins = [r for r in csv.DictReader(open(prefix + '.clock_pins.tsv'), delimiter='\t') if r['kind'] == 'sram']
    slacks = [r for r in csv.DictReader(open(prefix + '.pin_slacks.tsv'), delimiter='\t') if r['master'].startswith('fakeram')]
    print(prefix)
    for p in sorted(pins, key=lambda r: r['instance']):
        mine = [s for s in slacks if s['instance'] == p['instance']]
        mid = (float(p['late_ps']) + float(p['early_ps'])) / 2
        print('  %-48s clock %+6.1f ps from mean, input setup %7.1f hold %6.1f ps' % (p['instance'].replace('\\', ''), mid - mean_of(prefix),
              min(float(s['setup_ps']) for s in mine), min(float(s['hold_ps']) for s in mine)))
