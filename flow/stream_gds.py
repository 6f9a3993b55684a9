import argparse
import os
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the routing metals, as in the platform's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DRAWN, PIN = 0, 251


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--abstract", nargs="*", default=[], help="LEF files of macros that have no layout")
    arguments = parser.parse_args()

    # DEF WITH ITS LEFS
    # Every LEF is given by its full path: a path relative to the DEF's folder
    # would lose the technology's vias without an error.
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef + arguments.abstract]
    lefdef.read_lef_with_def = False
    layout = kdb.Layout()
    layout.dbu = lefdef.dbu
    layout.read(arguments.def_file, options)
    tops = list(layout.top_cells())
    top = max(tops, key=lambda cell: cell.bbox().area())
    print(f"stream: {arguments.def_file}: top {top.name}, {layout.cells()} cells, dbu {layout.dbu} um")

    # CELL LAYOUTS
    # Each standard cell read from its LEF is replaced by the kit's layout.
    # The macros without layout keep an empty cell of their name, which the
    # chip's assembly replaces by the memory's own layout.
    libraries = []
    for path in arguments.cells:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
    standard = macro_names(arguments.lef[1:])
    abstract = macro_names(arguments.abstract)
    replaced, emptied, missing = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in abstract:
            cell.clear()
            emptied.append(cell.name)
            continue
        if cell.name not in standard:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print(f"stream: FAIL no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
        return 1
    print(f"stream: {replaced} standard cells from {len(arguments.cells)} GDS files, "
          f"{len(emptied)} macros left empty: {', '.join(sorted(emptied))}")

    # PIN SHAPES
    # The block's pins are drawn on the pin datatype only. They are copied to
    # the drawing datatype, so that the metal under each pin is on the mask.
    copied = 0
    for name, number in METALS.items():
        pins = top.shapes(layout.layer(number, PIN))
        drawn = top.shapes(layout.layer(number, DRAWN))
        for shape in pins.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawn.insert(shape)
                copied += 1
    print(f"stream: {copied} pin shapes copied to the drawing layers")

    # OUTPUT
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.gds_file, save)
    print(f"stream: wrote {arguments.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
