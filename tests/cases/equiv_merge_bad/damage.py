#!/usr/bin/env python3
"""A damaged copy of the final netlist for make equiv-merge-bad: the enable of
the first copy of a clock gate (an ICG instance named ..._icg_c1) is moved
onto the enable net of another clock gate, so that the copy no longer gives
the clock of the gate it copies. The equivalence check's netlist copy must
then refuse to merge that copy into its gate.

usage: damage.py FINAL.v OUT.v
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
gates = list(re.finditer(r"ICGx\w+_ASAP7_75t_\w+\s+(\\\S+ |\S+)\s*\(\.ENA\(([^)]*)\)", text))
copy = next((g for g in gates if re.search(r"_icg_c1\s*$", g.group(1))), None)
if copy is None:
    sys.exit("damage: no clock gate copy ..._icg_c1 in the netlist")
gate = copy.group(1).strip()[: -len("_c1")]
other = next((g for g in gates if not g.group(1).strip().startswith(gate) and g.group(2).strip() != copy.group(2).strip()), None)
if other is None:
    sys.exit("damage: no other clock gate with another enable")
text = text[:copy.start(2)] + other.group(2) + text[copy.end(2):]
open(target, "w").write(text)
print(f"damage: {copy.group(1).strip()}/ENA moved from {copy.group(2).strip()} to {other.group(2).strip()}")
