#!/usr/bin/env python3
"""A damaged copy of the final netlist for make equiv-drop-bad: the first
input of the first NAND2 gate is moved onto the output of the unused spare
flop spare_g00_SDFHx1_0, so that the spare's output reaches logic. The
equivalence check's netlist copy must then refuse to leave that flop out.

usage: damage.py FINAL.v OUT.v
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
spare = re.search(r"\bspare_g00_SDFHx1_0\s*\((?P<pins>[^;]*?)\);", text)
if not spare:
    sys.exit("damage: spare_g00_SDFHx1_0 not found")
output = re.search(r"\.QN\s*\(\s*([^()\s]+)\s*\)", spare.group("pins"))
gate = re.search(r"NAND2x\w+_ASAP7_75t_\w+\s+(\S+)\s*\(\.A\(([^)]*)\)", text)
if not output or not gate:
    sys.exit("damage: no spare output or no NAND2 gate to damage")
text = text[:gate.start(2)] + output.group(1) + text[gate.end(2):]
open(target, "w").write(text)
print(f"damage: {gate.group(1)}/A moved from {gate.group(2)} to {output.group(1)}")
