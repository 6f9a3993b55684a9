"""Buffers of a layout by the step that added them, hold buffers by endpoint, and scan neighbours by clock leaf.

Usage: buffer_census.py BUILD [--stage 6_1_eco] [--chains FILE] [--tsv OUT] [--hold-ends OUT]
"""
import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = ["3_1_gpl", "3_2_place", "4_cts", "5_1_grt", "5_2_route", "6_final", "6_1_eco"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_clock)|_root$")


def plain(name):
    return name.replace("\\", "").strip()


def def_components(path):
    text = Path(path).read_text()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {plain(match.group(1)): match.group(2)
            for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)}


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pins = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = plain(name)
        cells[name] = master
        pins[name] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--stage", default="6_1_eco")
    parser.add_argument("--chains")
    parser.add_argument("--tsv")
    parser.add_argument("--hold-ends", help="write each hold chain's endpoint pin and its buffers")
    args = parser.parse_args()
    build = Path(args.build)

    # NETLIST AND CONNECTIVITY
    cells, pins = read_netlist(build / f"{args.stage}.v")
    if not cells:
        print(f"census: FAIL no instances read from {build / (args.stage + '.v')}")
        return 1
    driver = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (pin.startswith("rd_out") and not BUFFER.match(cells[name])):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # STEP THAT ADDED EACH INSTANCE
    synthesized = set(read_netlist(build / "1_synth.v")[0])
    first_stage = {}
    for stage in STAGES:
        path = build / f"{stage}.def"
        if not path.exists():
            print(f"census: FAIL {path} is missing")
            return 1
        for name in def_components(path):
            first_stage.setdefault(name, stage)
        if stage == args.stage:
            break

    def is_hold(name):
        return name.startswith("hold") or cells[name].startswith("HB")

    def cause(name):
        if name in synthesized:
            return "synthesis"
        if name.startswith("spare_"):
            return "spare cells"
        stage = first_stage.get(name, "unknown")
        if stage in ("3_1_gpl", "3_2_place"):
            return "placement repair"
        if CLOCK_NAME.search(name):
            return "clock tree"
        if is_hold(name):
            return {"4_cts": "hold after the tree", "5_1_grt": "hold on global routes"}.get(stage, "hold at the ECO")
        return {"4_cts": "setup repair after the tree", "5_1_grt": "repair on global routes",
                "6_1_eco": "ECO"}.get(stage, stage)

    counted = [name for name, master in cells.items() if not PHYSICAL.match(master) and name in first_stage]
    missing = [name for name, master in cells.items() if not PHYSICAL.match(master) and name not in first_stage]
    if missing:
        print(f"census: FAIL {len(missing)} instances of the netlist are in no stage DEF, such as {missing[0]}")
        return 1
    buffers = collections.Counter()
    instances = collections.Counter()
    for name in counted:
        instances[cause(name)] += 1
        if BUFFER.match(cells[name]) or cells[name].startswith("INV"):
            buffers[cause(name)] += 1
    print(f"census: {args.stage} {len(counted)} instances without taps and fill")
    for key in ["synthesis", "spare cells", "placement repair", "clock tree", "setup repair after the tree", "hold after the tree",
                "repair on global routes", "hold on global routes", "ECO", "hold at the ECO"]:
        print(f"census: added by {key:28s} {instances[key]:6d} instances, {buffers[key]:6d} buffers and inverters")

    # HOLD CHAINS BY ENDPOINT
    def hold_depth(net):
        depth = 0
        while net in driver and is_hold(driver[net][0]) and BUFFER.match(cells[driver[net][0]]):
            depth += 1
            net = pins[driver[net][0]].get("A", "")
        return depth

    chains = collections.Counter()
    chain_buffers = collections.Counter()
    chain_ends = []
    for net, sinks in loads.items():
        for name, pin in sinks:
            if is_hold(name) and BUFFER.match(cells[name]):
                continue
            depth = hold_depth(net)
            if depth == 0:
                continue
            master = cells[name]
            if master.startswith(("SDF", "DFF")):
                kind = f"flop {pin}"
            elif master.startswith("fakeram"):
                kind = "SRAM input"
            elif master.startswith("ICG"):
                kind = f"clock gate {pin}"
            else:
                kind = "logic input"
            chains[kind] += 1
            chain_buffers[kind] += depth
            chain_ends.append((name, pin, kind, depth))
    if args.hold_ends:
        with open(args.hold_ends, "w") as out:
            out.write("instance\tpin\tendpoint\thold_buffers\n")
            for name, pin, kind, depth in sorted(chain_ends):
                out.write(f"{name}\t{pin}\t{kind}\t{depth}\n")
    hold_total = sum(1 for name in counted if is_hold(name))
    print(f"census: hold buffers {hold_total}, chains by endpoint (chains, buffers on them):")
    for kind, count in chains.most_common():
        print(f"census:   {kind:16s} {count:6d} {chain_buffers[kind]:6d}")

    # SCAN NEIGHBOURS BY CLOCK LEAF
    chain_file = Path(args.chains) if args.chains else build / "scan_chains.tsv"
    if not chain_file.exists():
        print(f"census: FAIL {chain_file} is missing")
        return 1
    order = collections.defaultdict(list)
    for line in chain_file.read_text().splitlines()[1:]:
        chain, clock, position, name = line.split("\t")
        order[int(chain)].append(plain(name))
    pairs = collections.Counter()
    pair_buffers = collections.Counter()
    rows = []
    for chain in sorted(order):
        for launch, capture in zip(order[chain], order[chain][1:]):
            if launch not in pins or capture not in pins:
                print(f"census: FAIL chain {chain} names {launch if launch not in pins else capture}, not in the netlist")
                return 1
            same = pins[launch].get("CLK") == pins[capture].get("CLK")
            depth = hold_depth(pins[capture].get("SI", ""))
            kind = "same leaf" if same else "other leaf"
            pairs[kind] += 1
            pair_buffers[kind] += depth
            rows.append((chain, launch, capture, pins[launch].get("CLK"), pins[capture].get("CLK"), depth))
    for kind in ("same leaf", "other leaf"):
        with_buffers = sum(1 for row in rows if (row[3] == row[4]) == (kind == "same leaf") and row[5] > 0)
        print(f"census: scan neighbours on the {kind:10s} {pairs[kind]:6d}, {with_buffers:6d} with hold buffers, "
              f"{pair_buffers[kind]:6d} buffers")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("chain\tlaunch\tcapture\tlaunch_leaf\tcapture_leaf\thold_buffers\n")
            for row in rows:
                out.write("\t".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
