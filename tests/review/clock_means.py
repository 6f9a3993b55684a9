# Mean register and SRAM clock arrivals of each clock, as the integration notes tabulate them.
# The clock of each register comes from the clock study's network table.
import csv, os, sys, statistics
clock_of = {}
for r in csv.DictReader(open(os.environ['REVIEW_NODES']), delimiter='\t'):
    clock_of[r['instance']] = r['clock']
for prefix in sys.argv[1:]:
    rows = list(csv.DictReader(open(prefix + '.clock_pins.tsv'), delimiter='\t'))
    for clock in ('core_clk', 'hclk'):
        regs = [r for r in rows if r['kind'] == 'register' and clock_of.get(r['instance']) == clock]
        mid = [(float(r['late_ps']) + float(r['early_ps'])) / 2 for r in regs]
        early = statistics.mean(float(r['early_ps']) for r in regs)
        late = statistics.mean(float(r['late_ps']) for r in regs)
        line = '%s %-8s registers %5d mean %.1f (%.1f to %.1f), early %.1f late %.1f' % (prefix, clock, len(regs), statistics.mean(mid), min(mid), max(mid), early, late)
        if clock == 'core_clk':
            srams = [(float(r['late_ps']) + float(r['early_ps'])) / 2 for r in rows if r['kind'] == 'sram']
            line += ', SRAMs %.1f (%.1f to %.1f)' % (statistics.mean(srams), min(srams), max(srams))
        print(line)
