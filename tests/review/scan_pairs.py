# Shift paths of the stitched chains: hold slack at each SI pin at one corner,
# split by whether the two flops share a leaf, and where their clock paths part.
import csv, os, sys, collections, statistics
prefix, nodes_file = sys.argv[1], sys.argv[2]
unescape = lambda s: s.replace('\\', '')
pins = {unescape(r['instance']): r for r in csv.DictReader(open(prefix + '.clock_pins.tsv'), delimiter='\t')}
si = {}
for r in csv.DictReader(open(prefix + '.pin_slacks.tsv'), delimiter='\t'):
    if r['pin'] == 'SI':
        si[unescape(r['instance'])] = float(r['hold_ps'])
parent = {}
for r in csv.DictReader(open(nodes_file), delimiter='\t'):
    parent[unescape(r['instance'])] = unescape(r['parent'])
def ancestors(inst):
    chain = []
    while inst in parent:
        inst = parent[inst]
        chain.append(inst)
    return chain[::-1]
chains = collections.defaultdict(list)
for r in csv.DictReader(open(os.environ['REVIEW_CHAINS']), delimiter='\t'):
    chains[int(r['chain'])].append(unescape(r['instance']))
groups = collections.defaultdict(list)
worst = []
for chain, flops in chains.items():
    for a, b in zip(flops, flops[1:]):
        slack = si[b]
        same = pins[a]['clock_net'] == pins[b]['clock_net']
        pa, pb = ancestors(a), ancestors(b)
        depth = 0
        while depth < min(len(pa), len(pb)) and pa[depth] == pb[depth]:
            depth += 1
        # depth = number of shared cells from the port
        key = 'same leaf' if same else 'other leaf, %d shared cells of %d' % (depth, len(pb))
        groups['same leaf' if same else 'other leaf'].append(slack)
        groups['shared %d' % depth].append(slack)
        worst.append((slack, chain, a, b, key))
for key in sorted(groups):
    v = groups[key]
    print('%-22s paths %5d  worst %7.2f ps  median %7.2f ps  below 10 ps %d' % (key, len(v), min(v), statistics.median(v), sum(1 for x in v if x < 10)))
worst.sort()
for w in worst[:12]:
    print('%.2f chain %d %s -> %s (%s)' % w)
