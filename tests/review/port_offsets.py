# Port registers' clock arrival against the mean, by interface and corner
import csv, sys, re, collections
for prefix in sys.argv[1:]:
    rows = list(csv.DictReader(open(prefix + '.port_registers.tsv'), delimiter='\t'))
    groups = collections.defaultdict(dict)
    for r in rows:
        if r['port'] == 'core_rst_n':
            continue
        key = re.sub(r'\[\d+\]', '', r['port'])
        key = re.sub(r'stub\d', 'stubN', key)
        groups[(r['clock'], key)][r['register']] = float(r['offset_ps'])
    print(prefix)
    worst = {}
    for (clock, key), regs in sorted(groups.items()):
        v = list(regs.values())
        print('  %-8s %-14s registers %4d offset %7.2f to %7.2f ps' % (clock, key, len(v), min(v), max(v)))
        for reg, off in regs.items():
            if clock not in worst or abs(off) > abs(worst[clock][0]):
                worst[clock] = (off, reg, key)
    for clock, w in worst.items():
        print('  worst %s: %.2f ps at %s (%s)' % (clock, *w))
