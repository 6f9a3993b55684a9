import argparse
import os
import re
import sys

import klayout.db as kdb

TOP_METAL = 7


def forbidden_layers(layer_map):
    # Metals above the top metal and every via that reaches one, by GDS layer number
    with open(layer_map) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/\d+'", text):
        match = re.fullmatch(r"([MV])(\d+)", name)
        if not match:
            continue
        index = int(match.group(2))
        if (match.group(1) == "M" and index > TOP_METAL) or (match.group(1) == "V" and index >= TOP_METAL):
            numbers[int(layer)] = name
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    # LAYERS ABOVE M7
    # Without M8 and V7 in the map the check would pass on anything, so it stops.
    if not os.path.isfile(arguments.layer_map):
        print(f"gds: FAIL layer map {arguments.layer_map} not found")
        return 2
    numbers = forbidden_layers(arguments.layer_map)
    if not {"M8", "V7"} <= set(numbers.values()):
        print(f"gds: FAIL no M8 or V7 in the layer map {arguments.layer_map}")
        return 2
    listed = ", ".join(f"{name} {layer}" for layer, name in sorted(numbers.items()))
    print(f"gds: layers above M7 in {os.path.basename(arguments.layer_map)}: {listed}, every datatype")

    # LAYOUT
    if not os.path.isfile(arguments.gds):
        print(f"gds: FAIL {arguments.gds} not found")
        return 2
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    tops = ", ".join(tops) if len(tops) <= 3 else f"{len(tops)} cells ({', '.join(tops[:3])}, ...)"
    print(f"gds: {arguments.gds}: {layout.cells()} cells, top {tops}, {len(layout.layer_indexes())} layers")

    # SHAPES ON THOSE LAYERS, CELL BY CELL
    # Every cell is read on its own, so a macro's or a cell's shapes count once
    # however often it is placed.
    shapes_found = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            count = shapes.size()
            extent = kdb.Box()
            for shape in shapes.each():
                extent += shape.bbox()
            box = extent.to_dtype(layout.dbu)
            print(f"gds: FAIL {numbers[info.layer]} {info.layer}/{info.datatype} in cell {cell.name}: "
                  f"{count} shapes within ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
            shapes_found += count

    # Cells without layout, such as a macro whose GDS was not merged, have nothing to check.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    if empty:
        print(f"gds: note: {len(empty)} cells hold no shapes: {', '.join(empty)}")

    if shapes_found:
        print(f"gds: FAIL {shapes_found} shapes above M7")
        return 1
    print(f"gds: pass no shape above M7 in {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
