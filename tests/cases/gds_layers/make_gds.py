import os
import sys

import klayout.db as kdb

# ASAP7 GDS layers (layer, datatype)
M1 = (19, 0)
M4 = (40, 0)
M4_PIN = (40, 251)
V6 = (65, 0)
M7 = (70, 0)
M7_PIN = (70, 251)
V7 = (75, 0)
M8 = (80, 0)
M8_LABEL = (80, 2)
BOUNDARY = (100, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))


def block(above_m7):
    # A top cell with M1 to M7 and a macro cell placed twice. The damaged copy
    # adds an M8 strap and an M8 label in the macro and a V7 cut in the top.
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tmc_top")
    macro = layout.create_cell("fakeram7_128x64")

    box(macro, layout, M4, 0.0, 0.0, 16.72, 21.6)
    box(macro, layout, M4_PIN, 0.0, 1.0, 0.5, 1.024)
    box(top, layout, BOUNDARY, 0.0, 0.0, 60.0, 30.0)
    box(top, layout, M1, 1.0, 1.0, 50.0, 1.018)
    box(top, layout, V6, 20.0, 20.0, 20.024, 20.024)
    box(top, layout, M7, 0.0, 19.0, 60.0, 21.0)
    box(top, layout, M7_PIN, 59.5, 19.0, 60.0, 21.0)
    if above_m7:
        box(macro, layout, M8, 2.0, 0.0, 2.1, 21.6)
        macro.shapes(layout.layer(*M8_LABEL)).insert(kdb.DText("VDD", kdb.DTrans(2.05, 10.0)))
        box(top, layout, V7, 30.0, 20.0, 30.064, 20.064)

    for x in (2.0, 30.0):
        top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(x, 2.0)))
    return layout


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
block(False).write(os.path.join(folder, "clean.gds"))
block(True).write(os.path.join(folder, "above_m7.gds"))
print(f"gds: clean.gds and above_m7.gds written to {folder}")
