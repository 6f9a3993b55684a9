import re
import sys

# A copy of the trial layout with one unused spare of the trial's group moved
# one site (54 nm) east, which a metal-only change must never do. The spare is
# the first of that group, in the order of the DEF, that the trial left unused.
# The findings that the frozen check must then report go to the expected file.
source, used_list, target, expected = sys.argv[1:5]
with open(used_list) as handle:
    used = [line.strip() for line in handle if line.strip()]
match = re.match(r"(spare_g\d+)_", used[0]) if used else None
if not match:
    print(f"damage: FAIL {used_list} names no spare of a group")
    sys.exit(1)
group = match.group(1)
with open(source) as handle:
    text = handle.read()
component = re.compile(rf"^(\s*- ({group}_\S+) (\S+) \+ FIXED \( )(\d+)( \d+ \))", re.M)
found = [hit for hit in component.finditer(text) if hit.group(2) not in used]
if not found:
    print(f"damage: FAIL {source} has no unused fixed spare of {group}")
    sys.exit(1)
hit = found[0]
moved, master = hit.group(2), hit.group(3)
text = text[:hit.start()] + f"{hit.group(1)}{int(hit.group(4)) + 54}{hit.group(5)}" + text[hit.end():]
with open(target, "w") as handle:
    handle.write(text)
with open(expected, "w") as handle:
    handle.write(f"fail base_layers\n{moved} ({master} new at\n")
print(f"damage: {target}: {moved} moved 0.054 um east")
