"""Hold endpoints classed by where their clock paths part, and the skew and insertion delay of the core_clk registers.

Reads the tables of flow/clock_report.tcl (PREFIX.nodes.tsv and, where written, PREFIX.hold.tsv) of one or more
corners and modes of a layout.

Usage: clock_study.py PREFIX [PREFIX ...] [--label NAME] [--margin PS] [--buffers HOLD_ENDS] [--tsv OUT]

Each hold endpoint's launch and capture clock pins are traced to the clock port, and the last cell that both
paths share is where they part:
  port        no cell in common (an input port, or two clocks)
  root        the root buffer, the first cell after the port
  trunk N     a buffer N levels below the root, above every clock gate of both paths
  gate        a clock gate, or a buffer below one clock gate that both paths pass
  leaf        the buffer that drives both clock pins
The length after the parting point is the late arrival at the capture pin less the late arrival at the output of
the parting cell; on it the derates act apart. Launch and capture gates are named by their module path with the
indices taken out. A register is a core register when core_clk clocks it.
"""
import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path


def read_tsv(path):
    """Rows of a table, with the database's escapes taken out of instance and pin names."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("instance", "parent", "startpoint", "endpoint"):
            if key in row:
                row[key] = row[key].replace("\\", "")
    return rows


def pattern(name):
    return re.sub(r"\[\d+\]", "[]", name)


class Network:
    def __init__(self, rows):
        self.rows = {row["instance"]: row for row in rows}
        self.parent = {row["instance"]: row["parent"] for row in rows}

    def ancestors(self, instance):
        """Cells from the port down to the instance's driver, the port first."""
        chain = []
        node = self.parent.get(instance)
        while node in self.parent:
            chain.append(node)
            node = self.parent[node]
        chain.append(node)
        return list(reversed(chain))

    def gate_of(self, chain):
        gates = [node for node in chain if node in self.rows and self.rows[node]["kind"] == "gate"]
        return gates[-1] if gates else None


def pin_instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(network, start, end):
    """(class, parting cell, launch gate, capture gate) of a path, or None where the start is no clock pin."""
    launch = pin_instance(start)
    capture = pin_instance(end)
    if launch not in network.rows or capture not in network.rows:
        return ("port", None, None, network.gate_of(network.ancestors(capture)) if capture in network.rows else None)
    first = network.ancestors(launch)
    second = network.ancestors(capture)
    common = []
    for a, b in zip(first, second):
        if a != b:
            break
        common.append(a)
    launch_gate = network.gate_of(first)
    capture_gate = network.gate_of(second)
    if len(common) <= 1:
        return ("port", None, launch_gate, capture_gate)
    parting = common[-1]
    if first[-1] == second[-1]:
        kind = "leaf"
    elif any(network.rows[node]["kind"] == "gate" for node in common[1:]):
        kind = "gate"
    elif len(common) == 2:
        kind = "root"
    else:
        kind = f"trunk {len(common) - 2}"
    return (kind, parting, launch_gate, capture_gate)


def study(prefix, label, out_rows, margin, chains=None):
    nodes = read_tsv(f"{prefix}.nodes.tsv")
    network = Network(nodes)
    name = Path(prefix).name
    registers = [row for row in nodes if row["clock"] == "core_clk" and row["kind"] == "register"]
    if not registers:
        sys.exit(f"clock study: FAIL no core_clk register in {prefix}.nodes.tsv")
    late = [float(row["in_late_ps"]) for row in registers]
    early = [float(row["in_early_ps"]) for row in registers]
    srams = [float(row["in_late_ps"]) for row in nodes if row["kind"] == "sram"]
    buffers = sum(1 for row in nodes if row["clock"] == "core_clk" and row["kind"] == "buffer")
    gates = sum(1 for row in nodes if row["clock"] == "core_clk" and row["kind"] == "gate")
    print(f"{label} {name}: core registers {len(registers)}, clock buffers {buffers}, clock gates {gates}")
    print(f"  late arrival: mean {statistics.mean(late):.1f} ps, min {min(late):.1f}, max {max(late):.1f}, "
          f"skew {max(late) - min(late):.1f} ps")
    print(f"  early arrival: mean {statistics.mean(early):.1f} ps, skew {max(early) - min(early):.1f} ps; "
          f"SRAM clock pins late {min(srams):.1f} to {max(srams):.1f} ps")
    out_rows.append({"layout": label, "table": name, "figure": "core_clk skew (ps)",
                     "value": f"{max(late) - min(late):.1f}"})
    out_rows.append({"layout": label, "table": name, "figure": "mean core register insertion (ps)",
                     "value": f"{statistics.mean(late):.1f}"})
    out_rows.append({"layout": label, "table": name, "figure": "clock buffers", "value": str(buffers)})
    out_rows.append({"layout": label, "table": name, "figure": "clock gates", "value": str(gates)})

    hold_path = Path(f"{prefix}.hold.tsv")
    if not hold_path.exists():
        return
    paths = read_tsv(hold_path)
    classes = collections.Counter()
    class_buffers = collections.Counter()
    lengths = collections.defaultdict(list)
    pairs = collections.Counter()
    ends = collections.Counter()
    short = [row for row in paths if float(row["slack_ps"]) < margin]
    for row in short:
        kind, parting, launch_gate, capture_gate = classify(network, row["startpoint"], row["endpoint"])
        end_pin = row["endpoint"].rsplit("/", 1)[-1] if "/" in row["endpoint"] else "output port"
        end_kind = end_pin if end_pin in ("D", "SI", "SE", "ENA", "output port") else "SRAM or other input"
        classes[(kind, end_kind)] += 1
        if chains is not None:
            class_buffers[kind] += chains.get(row["endpoint"], 0)
        capture = pin_instance(row["endpoint"])
        if parting and capture in network.rows:
            after = float(network.rows[capture]["in_late_ps"]) - float(network.rows[parting]["out_late_ps"])
            lengths[kind].append(after)
        pairs[(pattern(launch_gate) if launch_gate else "none", pattern(capture_gate) if capture_gate else "none",
               kind)] += 1
        ends[end_kind] += 1
    which = "listed hold endpoints" if margin >= 1e6 else f"hold endpoints below {margin:g} ps"
    print(f"  {which}: {len(short)} ({', '.join(f'{k} {v}' for k, v in ends.most_common())})")
    order = ["leaf", "gate"] + [f"trunk {n}" for n in range(20, 0, -1)] + ["root", "port"]
    for kind in order:
        total = sum(v for (k, _), v in classes.items() if k == kind)
        if not total:
            continue
        split = ", ".join(f"{e} {v}" for (k, e), v in sorted(classes.items()) if k == kind)
        span = lengths.get(kind)
        text = (f"; clock path after parting {statistics.median(span):.0f} ps median, {min(span):.0f} to {max(span):.0f}"
                if span else "")
        bought = f", {class_buffers[kind]} hold buffers" if chains is not None else ""
        print(f"    parted at {kind:9s} {total:6d}  ({split}){bought}{text}")
        out_rows.append({"layout": label, "table": name, "figure": f"hold below {margin} ps, parted at {kind}", "value": str(total)})
        if chains is not None:
            out_rows.append({"layout": label, "table": name, "figure": f"hold buffers, parted at {kind}",
                             "value": str(class_buffers[kind])})
    out_rows.append({"layout": label, "table": name, "figure": f"hold endpoints below {margin} ps", "value": str(len(short))})
    if chains is not None:
        timed = {row["endpoint"] for row in paths}
        untimed = sum(count for pin, count in chains.items() if pin not in timed)
        print(f"  hold buffers on chains to pins with no hold path of their own (logic inputs): {untimed}")
        out_rows.append({"layout": label, "table": name, "figure": "hold buffers before logic inputs", "value": str(untimed)})
    print("  launch gate -> capture gate (parting), the most frequent:")
    for (launch_gate, capture_gate, kind), count in pairs.most_common(12):
        print(f"    {count:5d}  {launch_gate} -> {capture_gate} ({kind})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("prefixes", nargs="+")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--tsv")
    parser.add_argument("--buffers", help="hold chain ends (buffer_census.py --hold-ends): buffers are summed by class")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="class the endpoints whose hold slack is below this (ps); a large value takes every row")
    args = parser.parse_args()
    rows = []
    buffers = None
    if args.buffers:
        buffers = {}
        for row in read_tsv(args.buffers):
            pin = f"{row['instance'].replace(chr(92), '')}/{row['pin']}"
            buffers[pin] = buffers.get(pin, 0) + int(row["hold_buffers"])
    for prefix in args.prefixes:
        if not Path(f"{prefix}.nodes.tsv").exists():
            sys.exit(f"clock study: FAIL {prefix}.nodes.tsv is missing")
        study(prefix, args.label, rows, args.margin, buffers)
    if args.tsv:
        with open(args.tsv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["layout", "table", "figure", "value"], delimiter="\t")
            writer.writeheader()
            writer.writerows(rows)


if __name__ == "__main__":
    main()
