import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

EDGES = ("north", "south", "east", "west")
TOLERANCE = 0.0005  # um, half a database unit


class Unparsed(Exception):
    pass


def read_settings(path):
    # Values of the flow's settings, by array and key, as the flow sources them
    try:
        return flow_settings.read_settings(path)
    except flow_settings.SettingsError as error:
        raise Unparsed(str(error))


def read_tracks(path):
    # Offset and pitch of the preferred direction of each layer, as the flow makes its tracks
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+"
                             r"-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
            if match:
                layer = match.group(1)
                tracks.setdefault(layer, {"x": (float(match.group(2)), float(match.group(3))),
                                          "y": (float(match.group(4)), float(match.group(5)))})
    return tracks


def read_tech(path):
    # Layers of the technology LEF in their order, with type and least width
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match:
                current = {"name": match.group(1), "type": None, "width": 0.0}
                layers.append(current)
                continue
            if current is None:
                continue
            match = re.match(r"\s*TYPE\s+(\S+)\s*;", line)
            if match:
                current["type"] = match.group(1)
            match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
            if match and not current["width"]:
                current["width"] = float(match.group(1))
            if re.match(r"END\s+" + re.escape(current["name"]) + r"\s*$", line):
                current = None
    return layers


def read_ports(path, module):
    # Port bits of the module's header in a netlist
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise Unparsed(f"no module {module} in {path}")
    end = text.find(");", start.end())
    body_end = text.find("\n wire", end)
    declarations = text[end:body_end if body_end > 0 else len(text)]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", declarations):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width.strip("[]").split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unparsed(f"no port declarations of {module} in {path}")
    return ports


def read_lef(path, macro_name):
    # The macro's outline, pins with their shapes, and obstructions. A statement
    # that is not understood stops the check rather than being passed over.
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": []}
    known = ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "ANTENNA", "TAPERRULE", "NETEXPR")
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    inside = False
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        if not inside:
            if keyword == "MACRO" and words[1] == macro_name:
                inside = True
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro_name and pin is None:
            return macro
        if pin is not None:
            if in_port:
                if keyword == "END":
                    in_port = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    coordinates = [float(v) for v in words[1:5]]
                    pin["shapes"].append((layer, tuple(coordinates)))
                elif keyword in ("WIDTH", "SPACING"):
                    pass
                else:
                    raise Unparsed(f"{path}:{number}: {line}")
            elif keyword == "PORT":
                in_port = True
                pin["ports"] += 1
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "END":
                pin = None
            elif not keyword.startswith(known):
                raise Unparsed(f"{path}:{number}: {line}")
            continue
        if in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obs"].append((layer, tuple(float(v) for v in words[1:5])))
            elif keyword in ("WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                pass
            else:
                raise Unparsed(f"{path}:{number}: {line}")
            continue
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": 0, "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif not keyword.startswith(known):
            raise Unparsed(f"{path}:{number}: {line}")
    raise Unparsed(f"no complete MACRO {macro_name} in {path}")


def near(a, b):
    return abs(a - b) <= TOLERANCE


def edges_touched(rect, width, height):
    left, bottom, right, top = rect
    touched = []
    if near(top, height):
        touched.append("north")
    if near(bottom, 0.0):
        touched.append("south")
    if near(right, width):
        touched.append("east")
    if near(left, 0.0):
        touched.append("west")
    return touched


def covered_area(rects, width, height):
    # Union area of the rectangles within the outline, by coordinate compression
    clipped = [(max(0.0, l), max(0.0, b), min(width, r), min(height, t)) for l, b, r, t in rects]
    clipped = [c for c in clipped if c[2] > c[0] and c[3] > c[1]]
    xs = sorted({v for c in clipped for v in (c[0], c[2])})
    ys = sorted({v for c in clipped for v in (c[1], c[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            x, y = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in clipped):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def on_track(centre, offset, pitch):
    steps = (centre - offset) / pitch
    return abs(steps - round(steps)) * pitch <= TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", default="tmc_top")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--signoff", default="signoff/tmc_top.common.toml")
    arguments = parser.parse_args()

    # INPUTS
    for path in (arguments.lef, arguments.netlist, arguments.settings, arguments.tech, arguments.tracks,
                 arguments.signoff):
        if not os.path.isfile(path):
            print(f"abstract: FAIL {path} not found")
            return 2
    try:
        settings = read_settings(arguments.settings)
        layers = read_tech(arguments.tech)
        tracks = read_tracks(arguments.tracks)
        ports = read_ports(arguments.netlist, arguments.macro)
        macro = read_lef(arguments.lef, arguments.macro)
    except (Unparsed, ValueError, IndexError) as error:
        print(f"abstract: FAIL cannot read: {error}")
        return 2
    with open(arguments.signoff, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    needed = [("floorplan", "frozen_die"), ("routing", "top"), ("pins", "hor_layer"), ("pins", "ver_layer"),
              ("pdn", "m7_width"), ("pdn", "pin_depth")] + [("pins", edge) for edge in EDGES]
    missing = [f"{array}({key})" for array, key in needed if (array, key) not in settings]
    if missing or not sources.get("VDD") or not sources.get("VSS"):
        print(f"abstract: FAIL settings {', '.join(missing) or 'complete'}, sign-off feed points "
              f"{'present' if sources.get('VDD') and sources.get('VSS') else 'missing'}")
        return 2
    names = [layer["name"] for layer in layers]
    top_layer = settings[("routing", "top")][0]
    if top_layer not in names:
        print(f"abstract: FAIL top layer {top_layer} is not in {arguments.tech}")
        return 2
    allowed = names[:names.index(top_layer) + 1]
    routing = [layer["name"] for layer in layers[:names.index(top_layer) + 1] if layer["type"] == "ROUTING"]
    widths = {layer["name"]: layer["width"] for layer in layers}
    failures = []
    print(f"abstract: {arguments.lef}: macro {arguments.macro}, {len(macro['pins'])} pins, "
          f"{len(macro['obs'])} obstruction shapes; {len(ports)} port bits in {arguments.netlist}")

    # OUTLINE
    die = tuple(float(v) for v in settings[("floorplan", "frozen_die")])
    if macro["size"] is None:
        failures.append("no SIZE")
        width, height = die
    else:
        width, height = macro["size"]
    if not (near(width, die[0]) and near(height, die[1])):
        failures.append(f"outline {width:.3f} x {height:.3f} um, the frozen die is {die[0]:.3f} x {die[1]:.3f} um")
    if not (near(macro["origin"][0], 0.0) and near(macro["origin"][1], 0.0)):
        failures.append(f"origin at {macro['origin']}, not at 0 0")
    if macro["class"] != "BLOCK":
        failures.append(f"class {macro['class']}, not BLOCK")
    print(f"abstract: outline {width:.3f} x {height:.3f} um, class {macro['class']}")

    # SIGNAL PINS
    edge_of = {}
    for edge in EDGES:
        for pattern in settings[("pins", edge)]:
            for port in ports:
                if fnmatch.fnmatchcase(port, pattern):
                    edge_of.setdefault(port, set()).add(edge)
    layer_of = {edge: settings[("pins", "ver_layer" if edge in ("north", "south") else "hor_layer")][0]
                for edge in EDGES}
    counts = dict.fromkeys(EDGES, 0)
    for port, direction in sorted(ports.items()):
        edges = edge_of.get(port, set())
        if len(edges) != 1:
            failures.append(f"port {port} has {'no edge' if not edges else 'edges ' + ', '.join(sorted(edges))} "
                            f"in {arguments.settings}")
            continue
        edge = edges.pop()
        pin = macro["pins"].get(port)
        if pin is None:
            failures.append(f"port {port} has no pin")
            continue
        if (pin["direction"] or "").lower() != direction:
            failures.append(f"{port} is {pin['direction']} in the abstract and an {direction} in the netlist")
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            failures.append(f"{port} has USE {pin['use']}")
        if not pin["shapes"]:
            failures.append(f"{port} has no shape")
            continue
        for layer, rect in pin["shapes"]:
            touched = edges_touched(rect, width, height)
            if layer != layer_of[edge]:
                failures.append(f"{port} on {layer}, expected {layer_of[edge]} on the {edge} edge")
            if edge not in touched:
                where = " and ".join(touched) if touched else "no"
                failures.append(f"{port} on the {where} edge, expected {edge}")
            inside = rect[0] >= -TOLERANCE and rect[1] >= -TOLERANCE and rect[2] <= width + TOLERANCE \
                and rect[3] <= height + TOLERANCE
            if not inside:
                failures.append(f"{port} shape {rect} reaches outside the outline")
            across = rect[3] - rect[1] if edge in ("east", "west") else rect[2] - rect[0]
            if across + TOLERANCE < widths.get(layer, 0.0):
                failures.append(f"{port} is {across:.3f} um wide, {layer} needs {widths.get(layer, 0.0):.3f}")
            grid = tracks.get(layer, {}).get("y" if edge in ("east", "west") else "x")
            centre = (rect[1] + rect[3]) / 2 if edge in ("east", "west") else (rect[0] + rect[2]) / 2
            if layer != layer_of[edge]:
                continue
            if grid is None:
                failures.append(f"no {layer} tracks in {arguments.tracks}")
            elif not on_track(centre, *grid):
                failures.append(f"{port} at {centre:.3f} um is off the {layer} tracks "
                                f"(offset {grid[0]}, pitch {grid[1]})")
        counts[edge] += 1
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("SIGNAL", "CLOCK") and name not in ports:
            failures.append(f"pin {name} is no port of the netlist")
    print("abstract: signal pins " + ", ".join(f"{counts[edge]} {edge} ({layer_of[edge]})" for edge in EDGES))

    # SUPPLY PINS
    # Every point at which sign-off feeds the grid must be the centre of a pin
    # at a strap end, and every such pin a feed point.
    strap = float(settings[("pdn", "m7_width")][0])
    depth = float(settings[("pdn", "pin_depth")][0])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None:
            failures.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            failures.append(f"{net} has USE {pin['use']}, expected {use}")
        centres = []
        sides = {"north": 0, "south": 0}
        for layer, rect in pin["shapes"]:
            touched = [edge for edge in edges_touched(rect, width, height) if edge in sides]
            size_ok = near(rect[2] - rect[0], strap) and near(rect[3] - rect[1], depth)
            if layer != top_layer or len(touched) != 1 or not size_ok:
                failures.append(f"{net} shape {rect} on {layer} is no {strap} x {depth} um {top_layer} pin "
                                f"at the north or south edge")
                continue
            sides[touched[0]] += 1
            centres.append((layer, round((rect[0] + rect[2]) / 2, 3), round((rect[1] + rect[3]) / 2, 3)))
        points = [(layer, round(x, 3), round(y, 3)) for layer, x, y in sources[net]]
        for point in sorted(set(points) - set(centres)):
            failures.append(f"{net} feed point {point[1]:.3f} {point[2]:.3f} of sign-off has no pin")
        for centre in sorted(set(centres) - set(points)):
            failures.append(f"{net} pin at {centre[1]:.3f} {centre[2]:.3f} is no feed point of sign-off")
        if len(centres) != len(points):
            failures.append(f"{net} has {len(centres)} pins, sign-off feeds {len(points)} points")
        print(f"abstract: {net} {len(pin['shapes'])} pins, {sides['north']} north and {sides['south']} south, "
              f"{len(points)} feed points in {arguments.signoff}")

    # OBSTRUCTIONS
    # Every routing layer up to the top one is blocked over the whole outline,
    # so the chip cannot route across the block's own wires.
    by_layer = {}
    for layer, rect in macro["obs"]:
        by_layer.setdefault(layer, []).append(rect)
    for layer in sorted(by_layer, key=lambda name: names.index(name) if name in names else len(names)):
        if layer not in names:
            failures.append(f"obstruction on {layer}, a layer that the {top_layer} technology does not have")
        elif layer not in allowed:
            failures.append(f"obstruction on {layer}, above {top_layer}")
    outline = width * height
    for layer in routing:
        open_area = outline - covered_area(by_layer.get(layer, []), width, height)
        if open_area > 0.01:
            failures.append(f"{layer} obstruction leaves {open_area:.2f} um2 of the outline open")
    others = sorted(layer for layer in by_layer if layer in allowed and layer not in routing)
    print(f"abstract: obstructions on {', '.join(layer for layer in by_layer if layer in routing)}")
    for layer in others:
        failures.append(f"obstruction on {layer}, which is no routing layer")

    for failure in failures:
        print(f"abstract: FAIL {failure}")
    if failures:
        print(f"abstract: FAIL {len(failures)} faults")
        return 1
    print(f"abstract: pass {len(ports)} signal pins on their edges, "
          f"{sum(len(v) for v in sources.values())} supply pins, nothing above {top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
