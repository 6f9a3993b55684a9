# Clock pin slews of registers, by the kind of driver above them
import csv, sys, re
gates = {}
for r in csv.DictReader(open('gates_6_1_eco.tsv'), delimiter='\t'):
    gates[r['gate']] = r
for prefix in sys.argv[1:]:
    rows = list(csv.DictReader(open(prefix + '.clock_pins.tsv'), delimiter='\t'))
    regs = [r for r in rows if r['kind'] == 'register']
    srams = [r for r in rows if r['kind'] == 'sram']
    gate_pins = [r for r in rows if r['kind'] == 'gate']
    worst = max(regs, key=lambda r: float(r['slew_ps']))
    print('%s: register clock pin slew max %.1f ps (%s on %s), above 45 ps: %d, above 60 ps: %d; gate CLK slew max %.1f ps; SRAM clock slew max %.1f ps'
          % (prefix, float(worst['slew_ps']), worst['instance'], worst['clock_net'],
             sum(1 for r in regs if float(r['slew_ps']) > 45), sum(1 for r in regs if float(r['slew_ps']) > 60),
             max(float(r['slew_ps']) for r in gate_pins), max(float(r['slew_ps']) for r in srams)))
