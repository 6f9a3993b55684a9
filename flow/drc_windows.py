"""Count the die windows that sign-off's DRC runs covered.

Sign-off runs the DRC deck on a draw of windows of the die (the die cut into
equal windows of at most 10 um a side), one GDS
clip per window (drc/windowN.gds in its output folder), and draws others with
--seed. This script reads the clips of one or more such folders, finds the
window of each from the centre of its cell-level shapes, and prints how
many distinct windows each folder and all of them together covered. It judges
no rule: the verdict of each run is sign-off's own.

With --changed BASE.def it also lists the windows that hold a wire or via
of LAYOUT.def that BASE.def lacks or the other way round, and which of them
the draws checked.

Usage: python flow/drc_windows.py --def LAYOUT.def [--changed BASE.def] FOLDER...
"""

import argparse
import glob
import math
import os
import sys

import re

import klayout.db as db

# Layers that only the cells' own drawing and the M1 wiring inside the window
# use (GDS layer numbers of the platform's map); straps and the outline span
# the whole die and are left out.
CELL_LAYERS = [(7, 0), (18, 0), (21, 0), (25, 0), (88, 0)]
WINDOW_UM = 10.0


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for number, datatype in CELL_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box += shape.dbbox()
    if box.empty():
        return None
    centre = box.center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


def die_size(def_path):
    """Die width and height in um from the DEF's UNITS and DIEAREA lines."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"drc windows: FAIL no UNITS and DIEAREA in {def_path}")


def routing(def_path):
    """Routing statements of each net of a DEF's NETS section."""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        name, body = match.groups()
        nets[name] = set(part.strip() for part in re.split(r"(?:\+ ROUTED|NEW)\s+", body)[1:])
    return nets


def statement_points(statement, units):
    """Points of a routing statement in um, '*' taken from the point before."""
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", statement.split("RECT")[0]):
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x) / units, last_y if y == "*" else int(y) / units))
    return points


def changed_windows(base_path, def_path, pitch_x, pitch_y):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    base = routing(base_path)
    final = routing(def_path)
    windows = set()
    for name in set(base) | set(final):
        for statement in base.get(name, set()) ^ final.get(name, set()):
            for x, y in statement_points(statement, units):
                windows.add((int(x // pitch_x), int(y // pitch_y)))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changed", dest="base_path")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    total = columns * rows
    # The die is cut into equal windows of at most 10 um a side
    pitch_x = width / columns
    pitch_y = height / rows
    union = set()
    status = 0
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"drc windows: FAIL no window clips in {folder}")
            status = 1
            continue
        windows = set()
        for clip in clips:
            window = window_of(clip, pitch_x, pitch_y)
            if window is None:
                print(f"drc windows: FAIL no cell shapes in {clip}")
                status = 1
                continue
            windows.add(window)
        print(f"drc windows: {folder}: {len(windows)} windows from {len(clips)} clips")
        if len(windows) != len(clips):
            print(f"drc windows: FAIL {len(clips) - len(windows)} clips of {folder} fell on a window already counted")
            status = 1
        union |= windows
    print(f"drc windows: together {len(union)} of the die's {total} windows")

    # Windows that no draw has checked, by their lower-left corner in um
    unchecked = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union,
                       key=lambda window: (window[1], window[0]))
    for row in range(rows):
        corners = [f"{column * pitch_x:.1f}" for column, window_row in unchecked if window_row == row]
        if corners:
            print(f"drc windows: unchecked in row {row} (y from {row * pitch_y:.1f} um), x from: {' '.join(corners)}")

    if args.base_path:
        changed = changed_windows(args.base_path, args.def_path, pitch_x, pitch_y)
        checked = sorted(changed & union, key=lambda window: (window[1], window[0]))
        missed = sorted(changed - union, key=lambda window: (window[1], window[0]))
        print(f"drc windows: {len(changed)} windows hold changed wires, {len(checked)} of them checked")
        for label, windows in (("checked", checked), ("unchecked", missed)):
            for column, row in windows:
                print(f"drc windows: changed wires, {label}: x {column * pitch_x:.1f} to {(column + 1) * pitch_x:.1f} um, "
                      f"y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um")
    return status


if __name__ == "__main__":
    sys.exit(main())
