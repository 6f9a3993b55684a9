"""Signal pins of a layout, for a later floorplan that keeps them.

Usage: pin_table.py LAYOUT.def OUT.tsv

Writes one line for each signal pin of the DEF: name, layer, centre x and y, width and height in microns, so that
flow/pins.tcl can place each pin exactly where the layout has it. Supply pins are left to the power grid.
The table of release 1.2 (flow/pins_1_2.tsv) was written so from the final layout of release 1.2.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = Path(sys.argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    rows = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shape or not place:
            sys.exit(f"pin table: FAIL pin {name} has no shape or place")
        layer, x1, y1, x2, y2 = shape.group(1), *map(int, shape.groups()[1:])
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"pin table: FAIL pin {name} is turned ({orient})")
        centre_x = x + (x1 + x2) / 2
        centre_y = y + (y1 + y2) / 2
        rows.append((name.replace("\\", ""), layer, centre_x / units, centre_y / units, (x2 - x1) / units, (y2 - y1) / units))
    with open(sys.argv[2], "w") as out:
        out.write(f"# Signal pins of {Path(sys.argv[1]).name}, written by flow/pin_table.py: name, layer, centre x, y, width, height (um)\n")
        for row in rows:
            out.write("%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\n" % row)
    print(f"pin table: {len(rows)} signal pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
