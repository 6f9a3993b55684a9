import re
import sys

# A copy of the abstract with one stub pin moved to the east edge on M4, one
# VDD pin dropped, and an obstruction on M8.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

width = float(re.search(r"SIZE\s+([0-9.]+)\s+BY", text).group(1))
moved = re.sub(r"(PIN stub0_data\[0\]\n(?:.*\n)*?\s+PORT\n)\s+LAYER \S+ ;\n\s+RECT [^;]+;",
               lambda match: match.group(1) + f"      LAYER M4 ;\n        RECT  {width - 0.084:.3f} 39.984 "
                                               f"{width:.3f} 40.008 ;",
               text, count=1)
dropped = re.sub(r"(PIN VDD\n(?:.*\n)*?)\s+PORT\n\s+LAYER M7 ;\n\s+RECT [^;]+;\n\s+END\n", r"\1", moved, count=1)
blocked = dropped.replace("  OBS\n", f"  OBS\n    LAYER M8 ;\n     RECT  0 0 {width} 10 ;\n", 1)
if moved == text or dropped == moved or blocked == dropped:
    print("damage: FAIL the abstract does not have the expected form")
    sys.exit(1)

with open(target, "w") as handle:
    handle.write(blocked)
print(f"damage: {target}: stub0_data[0] on the east edge, one VDD pin less, an M8 obstruction")
