"""Swaps one AND2 for an OR2 in the cone of the first undecided register."""
import re
import sys

sys.path.insert(0, 'flow')
import check_open_points as points  # noqa: E402

netlist, libs_file, points_file, output = sys.argv[1:5]
libs = open(libs_file).read().split()
cells = points.read_libraries(libs)
for name, (outputs, sequential) in list(cells.items()):
    cells[name] = (outputs, sequential, {})
register = next(re.match(r'undecided registers (\S+)', line).group(1) for line in open(points_file) if line.strip())
design = points.Design(points.read_netlist(netlist, {}), cells)
_, order, _ = design.cone(register)
gate = next(design.driver[net][0] for net in order if design.instances[design.driver[net][0]][0].startswith('AND2x2'))
text = open(netlist).read()
pattern = r'(\n\s*)AND2x2(_ASAP7_75t_\w+\s+' + re.escape(gate) + r'\s*\()'
text, count = re.subn(pattern, r'\1OR2x2\2', text)
if count != 1:
    sys.exit(f'damage: {gate} found {count} times')
open(output, 'w').write(text)
print(f'damage: {gate} in the cone of {register} is an OR2 now')
