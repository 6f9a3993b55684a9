import argparse
import bisect
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
TREE = re.compile(r"^BUF")
PASSING = re.compile(r"^(BUF|HB|INV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEEPEST = 200  # buffer stages followed before a trace gives up


class Unparsed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    # Size and signal pin directions of every cell
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unparsed(f"cannot read {path}: {error.strerror}")
        with handle:
            cell = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cell["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells or any(cell["size"] is None for cell in cells.values()):
        raise Unparsed(f"no cell sizes in {' '.join(paths)}")
    return cells


def read_def(path, connectivity):
    # Components, and with connectivity the ports and the pin lists of the nets
    layout = {"units": None, "components": {}, "ports": {}, "nets": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    sections = set()
    with handle:
        section = None
        statement = ""
        net = None
        in_pins = False
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    statement = ""
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                sections.add(section)
                if section == "COMPONENTS" and not connectivity:
                    break
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    continue
                match = PLACEMENT.search(" ".join(words))
                place = None
                if match:
                    place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
                layout["components"][words[1]] = {"master": words[2], "place": place}

            elif section == "PINS" and connectivity:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 2 or words[0] != "-":
                    continue
                port = {"net": None, "direction": None}
                for index, word in enumerate(words[:-1]):
                    if word == "NET" and words[index - 1] == "+":
                        port["net"] = words[index + 1]
                    elif word == "DIRECTION":
                        port["direction"] = words[index + 1]
                layout["ports"][words[1]] = port

            elif section == "NETS" and connectivity:
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    layout["nets"][net] = []
                    stripped = words[2] if len(words) > 2 else ""
                    in_pins = True
                if not in_pins:
                    continue
                cut = re.search(r"(^|\s)[+;]", stripped)
                if cut:
                    stripped = stripped[:cut.start()]
                    in_pins = False
                layout["nets"][net].extend(PIN_PAIR.findall(stripped))

    if layout["units"] is None:
        raise Unparsed(f"no UNITS DISTANCE MICRONS in {path}")
    wanted = {"COMPONENTS", "PINS", "NETS"} if connectivity else {"COMPONENTS"}
    if wanted - sections:
        raise Unparsed(f"{path} has no complete {' or '.join(sorted(wanted - sections))} section")
    if not layout["components"]:
        raise Unparsed(f"no components in {path}")
    return layout


def read_zones(path):
    zones = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["zone", "x_lo", "x_hi"]:
            raise Unparsed(f"{path} does not start with zone, x_lo, x_hi")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[0]:
                zones.append((fields[0], float(fields[1]), float(fields[2])))
    if not zones:
        raise Unparsed(f"no zones in {path}")
    return zones


def read_settings(path):
    try:
        values = flow_settings.read_settings(path)
    except flow_settings.SettingsError as error:
        raise Unparsed(str(error))
    settings = {key: words for (array, key), words in values.items() if array == "spare"}
    for key in ("mix", "tie", "bound"):
        if not settings.get(key):
            raise Unparsed(f"no spare({key}) in {path}")
    return settings


def kind_of(master):
    return re.sub(r"_ASAP7_75t_.*$", "", master)


def zone_of(x, zones):
    for name, low, high in zones:
        if low <= x < high:
            return name
    return min(zones, key=lambda zone: min(abs(x - zone[1]), abs(x - zone[2])))[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--zones", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="write every spare found, with its group, zone and centre, to this file")
    parser.add_argument("--used", help="spares that a metal-only change has taken, one name a line")
    args = parser.parse_args()
    findings = []

    def fail(text):
        findings.append(text)
        print(f"spares: FAIL {text}")

    # INPUTS
    try:
        settings = read_settings(args.settings)
        zones = read_zones(args.zones)
        cells = read_lefs(args.lef)
        layout = read_def(args.layout, True)
        placed = read_def(args.placed, False)
    except (Unparsed, ValueError, IndexError) as error:
        print(f"spares: FAIL {error}")
        print("spares: FAIL 1 findings")
        return 1
    units = layout["units"]
    components = layout["components"]
    nets = layout["nets"]
    ports = layout["ports"]

    # PLANNED SPARES
    try:
        mix = [(settings["mix"][i], int(settings["mix"][i + 1])) for i in range(0, len(settings["mix"]), 2)]
        tie_master = settings["tie"][0]
        bound = float(settings["bound"][0])
        grids = {}
        for name, _, _ in zones:
            columns, rows = [int(value) for value in settings[f"grid,{name}"]]
            grids[name] = (columns, rows)
        hclk_zone, hclk_flops = settings.get("hclk", ["", "0"])
        hclk_flops = int(hclk_flops)
        if hclk_flops and hclk_zone not in grids:
            raise ValueError(f"spare(hclk) names zone {hclk_zone}, which the zones file does not have")
    except (KeyError, ValueError, IndexError) as error:
        print(f"spares: FAIL spare settings in {args.settings} do not parse ({error})")
        print("spares: FAIL 1 findings")
        return 1
    unknown = [master for master, _ in mix + [(tie_master, 1)] if master not in cells]
    if unknown:
        print(f"spares: FAIL {', '.join(unknown)} of the spare settings not in the LEFs")
        print("spares: FAIL 1 findings")
        return 1
    tie_output = [pin for pin, data in cells[tie_master]["pins"].items() if data["direction"] == "OUTPUT"]
    if not tie_output:
        print(f"spares: FAIL tie cell {tie_master} has no output pin in the LEFs")
        print("spares: FAIL 1 findings")
        return 1
    types = [kind_of(master) for master, _ in mix]

    # The groups of one zone also get flops of the first cell of the mix on the
    # hclk tree, named with _hclk_.
    flop_master = mix[0][0]
    planned = {}
    group = 0
    for zone, _, _ in zones:
        columns, rows = grids[zone]
        for _ in range(columns * rows):
            prefix = f"spare_g{group:02d}"
            for master, count in mix:
                for index in range(count):
                    planned[f"{prefix}_{kind_of(master)}_{index}"] = (group, master, "core_clk")
            if zone == hclk_zone:
                for index in range(hclk_flops):
                    planned[f"{prefix}_{kind_of(flop_master)}_hclk_{index}"] = (group, flop_master, "hclk")
            planned[f"{prefix}_{kind_of(tie_master)}_0"] = (group, tie_master, "")
            group += 1
    groups = group
    print(f"spares: {args.layout}: {groups} groups planned, {len(planned)} spare cells")

    # SPARES IN USE
    # A spare that a change has taken keeps its place and size, and its clock
    # leaf and chain if it is a flop, but leaves the tie and output rules and
    # the distance bound.
    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"spares: FAIL cannot read {args.used}: {error.strerror}")
            print("spares: FAIL 1 findings")
            return 1
        for name in sorted(used - set(planned)):
            fail(f"{name} is listed as in use but is no planned spare")
        print(f"spares: {len(used)} spares in use by a change: {', '.join(sorted(used))}")

    # PRESENCE, MASTER AND PLACE
    for name in sorted(planned):
        group, master, _ = planned[name]
        if name not in components:
            fail(f"{name} is missing")
            continue
        found = components[name]
        if found["master"] != master:
            fail(f"{name} is {found['master']}, planned {master}")
        place = found["place"]
        if place is None or place[0] not in ("FIXED", "FIRM"):
            fail(f"{name} is {place[0] if place else 'UNPLACED'}, not FIRM or FIXED")
        before = placed["components"].get(name)
        if before is None or before["place"] is None:
            fail(f"{name} has no place in {args.placed}")
        elif place is not None and place[1:] != before["place"][1:]:
            fail(f"{name} moved from ({before['place'][1] / units:.3f}, {before['place'][2] / units:.3f}) "
                 f"{before['place'][3]} to ({place[1] / units:.3f}, {place[2] / units:.3f}) {place[3]}")
    for name in sorted(components):
        if name.startswith("spare_") and name not in planned:
            fail(f"{name} ({components[name]['master']}) is a spare that the plan does not have")

    # CONNECTIVITY
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    port_net = {name: port["net"] for name, port in ports.items()}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin, {}).get("direction"), "INOUT")
        cell = cells.get(components.get(inst, {}).get("master"))
        if cell is None or pin not in cell["pins"]:
            return "INOUT"
        return cell["pins"][pin]["direction"] or "INOUT"

    def drivers(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if direction(inst, pin) in ("OUTPUT", "INOUT")]

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def spare(inst):
        return inst.startswith("spare_")

    def origin(net, passing):
        # Drivers of a net followed back through single-driver cells that pass the signal on
        stages = 0
        for _ in range(DEEPEST):
            sources = drivers(net)
            if len(sources) != 1 or sources[0][0] == "PIN" or not passing.match(master_of(sources[0][0])):
                return sources, stages
            inst = sources[0][0]
            net = pin_net.get((inst, "CLK" if master_of(inst).startswith("ICG") else "A"))
            stages += 1
        return [], stages

    def inverting(net):
        # Inverters between a net and the first driver that is neither a buffer nor an inverter
        count = 0
        for _ in range(DEEPEST):
            sources = drivers(net)
            if len(sources) != 1 or sources[0][0] == "PIN" or not PASSING.match(master_of(sources[0][0])):
                return count
            count += master_of(sources[0][0]).startswith("INV")
            net = pin_net.get((sources[0][0], "A"))
        return count

    for clock in ("core_clk", "hclk"):
        if port_net.get(clock) is None and any(plan[2] == clock for plan in planned.values()):
            fail(f"no {clock} port net in the layout")

    checked = 0
    for name in sorted(planned):
        if name not in components:
            continue
        group, plan_master, clock = planned[name]
        master = components[name]["master"]
        cell = cells.get(master)
        if cell is None:
            fail(f"{name} master {master} is not a standard cell")
            continue
        checked += 1
        prefix = f"spare_g{group:02d}_"
        tie_net = f"spare_g{group:02d}_tielo"
        is_flop = SCAN_FLOP.match(master) is not None
        for pin, data in sorted(cell["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            if name in used and not (is_flop and pin in ("CLK", "SE", "SI")):
                continue
            net = pin_net.get((name, pin))
            others = [item for item in nets.get(net, []) if item != (name, pin)]

            if plan_master == tie_master:
                if net != tie_net:
                    fail(f"{name} {pin} is on {plain(net) if net else 'no net'}, not on {tie_net}")
                continue

            if data["direction"] == "INPUT":
                if net is None:
                    fail(f"{name} {pin} floats (no net)")
                    continue
                if not drivers(net):
                    fail(f"{name} {pin} floats (net {plain(net)} has no driver)")
                    continue
                if not is_flop or pin == "D":
                    if net != tie_net:
                        fail(f"{name} {pin} is on {plain(net)}, not on its tie net {tie_net}")
                elif pin == "SE":
                    sources, stages = origin(net, BUFFER)
                    if sources != [("PIN", "scan_en")]:
                        root = ", ".join(f"{plain(other)} {other_pin}" for other, other_pin in sources) or "nothing"
                        fail(f"{name} SE is on {plain(net)}, driven from {root}, not from the scan_en port "
                             f"through buffers alone")
                elif pin == "CLK":
                    # A spare flop hangs on an ungated leaf of its clock's tree
                    sources, _ = origin(net, TREE)
                    if net == port_net.get(clock):
                        fail(f"{name} CLK is on the {clock} port net, not on a leaf of the tree")
                    elif sources != [("PIN", clock)]:
                        root = ", ".join(f"{plain(other)} {other_pin}" for other, other_pin in sources) or "nothing"
                        fail(f"{name} CLK is on {plain(net)}, driven from {root}, not from the {clock} port "
                             f"through the tree's buffers alone")
                elif pin == "SI":
                    # As on the output side, the repair may drive a long scan
                    # wire through buffers and pairs of inverters.
                    sources, _ = origin(net, PASSING)
                    inverters = inverting(net)
                    chained = len(sources) == 1 and inverters % 2 == 0 and (
                        (sources[0][0] == "PIN" and sources[0][1].startswith("scan_in"))
                        or (SCAN_FLOP.match(master_of(sources[0][0])) and sources[0][1] == "QN"))
                    if not chained:
                        root = ", ".join(f"{plain(other)} {other_pin}" for other, other_pin in sources) or "nothing"
                        fail(f"{name} SI is on {plain(net)}, driven by {root} through {inverters} inverters, "
                             f"not by a scan flop or a scan input through buffers and pairs of inverters")
                else:
                    fail(f"{name} {pin} is an input that no spare rule covers")

            elif is_flop:
                reached = []
                bad = []
                queue = [(net, (name, pin))] if net else []
                for _ in range(DEEPEST):
                    if not queue:
                        break
                    current, source = queue.pop()
                    for inst, sink in nets.get(current, []):
                        if (inst, sink) == source:
                            continue
                        if inst == "PIN" and sink.startswith("scan_out"):
                            reached.append(sink)
                        elif inst != "PIN" and sink == "SI" and SCAN_FLOP.match(master_of(inst)):
                            reached.append(inst)
                        # Buffers and inverters pass the chain on: the repair
                        # drives a long scan wire through pairs of inverters.
                        elif inst != "PIN" and sink == "A" and (BUFFER.match(master_of(inst)) or master_of(inst).startswith("INV")):
                            queue.append((pin_net.get((inst, "Y")), (inst, "Y")))
                        else:
                            bad.append(f"{plain(inst)} {sink}")
                for item in bad:
                    fail(f"{name} {pin} drives {item}, which is not a scan input")
                if not reached and not bad:
                    fail(f"{name} {pin} drives no scan input, so the flop is on no scan chain")

            elif net is not None and others:
                fail(f"{name} {pin} drives net {plain(net)} with {len(others)} other pins")

    # TIE NETS
    for group in range(groups):
        tie_net = f"spare_g{group:02d}_tielo"
        prefix = f"spare_g{group:02d}_"
        if tie_net not in nets:
            fail(f"tie net {tie_net} is missing")
            continue
        for inst, pin in nets[tie_net]:
            if inst == "PIN":
                fail(f"tie net {tie_net} reaches port {pin}")
            elif direction(inst, pin) != "INPUT" and (inst, pin) != (f"{prefix}{kind_of(tie_master)}_0", tie_output[0]):
                fail(f"tie net {tie_net} is also driven by {plain(inst)} {pin}")
            elif not inst.startswith(prefix):
                fail(f"tie net {tie_net} also loads {plain(inst)} {pin}")

    # COUNTS BY TYPE AND ZONE
    def centre(inst):
        place = components[inst]["place"]
        width, height = cells[components[inst]["master"]]["size"]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[1] / units + width / 2, place[2] / units + height / 2

    spares = [name for name in components
              if spare(name) and components[name]["place"] and components[name]["master"] in cells
              and name not in used]
    if not spares:
        fail(f"no placed spare cells in {args.layout}")
    counts = collections.Counter()
    locations = collections.defaultdict(list)
    locations_left = collections.defaultdict(list)
    for name in components:
        if not (spare(name) and components[name]["place"] and components[name]["master"] in cells):
            continue
        kind = kind_of(components[name]["master"]) + (" hclk" if "_hclk_" in name else "")
        x, y = centre(name)
        locations[kind].append((x, y))
        if name not in used:
            counts[(kind, zone_of(x, zones))] += 1
            locations_left[kind].append((x, y))
    planned_counts = collections.Counter(kind_of(master) + (" hclk" if clock == "hclk" else "")
                                         for _, master, clock in planned.values())
    zone_names = [zone for zone, _, _ in zones]
    kinds = types + ([kind_of(flop_master) + " hclk"] if hclk_flops else []) + [kind_of(tie_master)]
    kinds += sorted({kind for kind, _ in counts} - set(kinds))
    print("spares: spare cells by type and by zone of their centre")
    print("spares: " + f"{'type':<12}" + "".join(f"{zone:>10}" for zone in zone_names) + f"{'total':>8}{'planned':>9}")
    for kind in kinds:
        row = [counts[(kind, zone)] for zone in zone_names]
        print("spares: " + f"{kind:<12}" + "".join(f"{value:>10}" for value in row)
              + f"{sum(row):>8}{planned_counts[kind]:>9}")
    row = [sum(counts[(kind, zone)] for kind in kinds) for zone in zone_names]
    print("spares: " + f"{'all':<12}" + "".join(f"{value:>10}" for value in row) + f"{sum(row):>8}{len(planned):>9}")
    print(f"spares: {checked} spare cells checked for connectivity")

    # SPARE LIST
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("instance\tcell\tclock\tgroup\tzone\tx_um\ty_um\n")
            for name in sorted(spares):
                x, y = centre(name)
                group, _, clock = planned.get(name, (-1, "", ""))
                handle.write(f"{name}\t{components[name]['master']}\t{clock if SCAN_FLOP.match(components[name]['master']) else ''}"
                             f"\t{group}\t{zone_of(x, zones)}\t{x:.3f}\t{y:.3f}\n")
        print(f"spares: {len(spares)} spares listed in {args.list}")

    # DISTANCE TO THE NEAREST SPARE OF EACH TYPE
    # Each type's spares are kept sorted by x, and the search walks out from
    # the cell's x in both directions until the x gap alone exceeds the best.
    logic = [name for name, component in components.items()
             if component["master"] in cells and component["place"] and not spare(name)
             and not PHYSICAL.match(component["master"])]
    if not logic:
        fail(f"no placed standard cells other than spares in {args.layout}")
    centres = [centre(name) for name in logic]
    # The hclk flops serve the AHB slave, so they are measured from the cells of their zone alone
    measured = [(kind, range(len(logic))) for kind in types]
    if hclk_flops:
        measured.append((kind_of(flop_master) + " hclk",
                         [index for index, (x, _) in enumerate(centres) if zone_of(x, zones) == hclk_zone]))

    def measure(spare_locations, enforce):
        worst = [0.0] * len(logic)
        worst_kind = [""] * len(logic)
        type_worst = {}
        for kind, members in measured:
            points = sorted(spare_locations.get(kind, []))
            if not points:
                if enforce:
                    fail(f"no {kind} spare in the layout, so no cell has one within {bound:.1f} um")
                type_worst[kind] = (math.inf, "")
                for index in members:
                    worst[index] = math.inf
                    worst_kind[index] = kind
                continue
            xs = [point[0] for point in points]
            largest = (-1.0, "")
            over = 0
            for index in members:
                x, y = centres[index]
                right = bisect.bisect_left(xs, x)
                left = right - 1
                best = math.inf
                while right < len(points) or left >= 0:
                    if right < len(points):
                        gap = points[right][0] - x
                        if gap >= best:
                            right = len(points)
                        else:
                            best = min(best, gap + abs(points[right][1] - y))
                            right += 1
                    if left >= 0:
                        gap = x - points[left][0]
                        if gap >= best:
                            left = -1
                        else:
                            best = min(best, gap + abs(points[left][1] - y))
                            left -= 1
                if best > worst[index]:
                    worst[index] = best
                    worst_kind[index] = kind
                if best > largest[0]:
                    largest = (best, logic[index])
                if best > bound:
                    over += 1
            type_worst[kind] = largest
            if over and enforce:
                fail(f"{over} cells have no {kind} spare within {bound:.1f} um, "
                     f"worst {largest[0]:.2f} um at {plain(largest[1])}")
        return worst, worst_kind, type_worst

    def show(worst, worst_kind, type_worst):
        print(f"spares: {'zone':<10}{'cells':>8}{'worst':>9}{'p95':>9}  type of the worst")
        by_zone = collections.defaultdict(list)
        for index, (x, _) in enumerate(centres):
            by_zone[zone_of(x, zones)].append(index)
        for zone in zone_names + ["block"]:
            members = by_zone[zone] if zone != "block" else range(len(logic))
            values = sorted(worst[index] for index in members)
            if not values:
                print(f"spares: {zone:<10}{0:>8}")
                continue
            top = max(members, key=lambda index: worst[index])
            p95 = values[max(0, math.ceil(0.95 * len(values)) - 1)]
            print(f"spares: {zone:<10}{len(values):>8}{values[-1]:>9.2f}{p95:>9.2f}  {worst_kind[top]}")
        print(f"spares: {'type':<12}{'worst':>9}  cell at its centre (um)")
        for kind, _ in measured:
            value, inst = type_worst[kind]
            if inst:
                x, y = centre(inst)
                print(f"spares: {kind:<12}{value:>9.2f}  {plain(inst)} ({x:.2f}, {y:.2f})")
            else:
                print(f"spares: {kind:<12}{'none':>9}")

    # The bound holds for the spares of the base layers, used or not
    print(f"spares: distance from each cell to the nearest spare of each type (um), bound {bound:.1f}")
    show(*measure(locations, True))
    # After a change, the spares that are left are measured and reported
    if used:
        print("spares: distance from each cell to the nearest spare of each type left after the change (um)")
        show(*measure(locations_left, False))

    # RESULT
    if findings:
        print(f"spares: FAIL {len(findings)} findings")
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spares: FAIL the check stopped on {type(error).__name__}: {error}")
        print("spares: FAIL 1 findings")
        sys.exit(1)
