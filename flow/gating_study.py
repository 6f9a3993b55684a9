#!/usr/bin/env python3
"""Clock gating study: the clock power of every clock gate with its copies.

Reads the table of flow/gating_power.tcl (every clock network cell and
register with its power as simulated, with its clock pins driven every cycle,
and with a still clock pin) and the workload activity of the same power run,
and writes:

- the clock network split: root and trunk buffers, gates and copies, buffers
  behind gates, SRAM clock drivers, register clock pins, hclk;
- for each gate family (a gate of the RTL with the copies made of it) the
  registers it drives, the share of workload cycles in which its enable is
  high, its power (gate and copies, buffers behind them, register clock pins)
  and the same registers on an ungated branch, and the saving.

The ungated branch keeps the buffers behind the gate and drives them and the
registers' clock pins every cycle; the gate cells go, and the trunk that
reaches them is left as it is.  Register clock pin power is a register's power
as simulated less its power with a still clock pin.

With --nodes (the clock network of make clock-study at SS on the final
layout) and --hold-ends (its hold chain ends), each kind of gate also gets the
spread and mean of its registers' late clock arrival and the hold chains that
end at their D pins. With --power (sign-off's report) the clock network's sum
is shown beside sign-off's figure.

usage: gating_study.py TABLE ACTIVITY [--tsv OUT] [--label NAME] [--nodes TSV]
                       [--hold-ends TSV] [--power REPORT]
"""
import argparse
import collections
import json
import re
import sys


def family_of(gate):
    """u_x.g_stage_gate[3].u_gate.u_icg_c2 -> u_x.g_stage_gate[3].u_gate.u_icg"""
    return re.sub(r"_c\d+$", "", gate)


def group_of(family):
    """The RTL gate with its generate indices blanked, for the summary by kind."""
    return re.sub(r"\[\d+\]", "[]", family)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("table")
    ap.add_argument("activity")
    ap.add_argument("--tsv")
    ap.add_argument("--label", default="layout")
    ap.add_argument("--nodes")
    ap.add_argument("--hold-ends")
    ap.add_argument("--power")
    args = ap.parse_args()

    rows = {}
    with open(args.table) as f:
        header = f.readline().rstrip("\n").split("\t")
        for line in f:
            r = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(r) != len(header):
                sys.exit(f"gating_study: unparsed line in {args.table}: {line!r}")
            for k in ("actual_w", "full_w", "still_w"):
                r[k] = float(r[k])
            if r["cell"].startswith("fakeram"):
                r["kind"] = "sram"
            rows[r["instance"]] = r
    if not rows:
        sys.exit("gating_study: empty table")

    # enable duty of each gate: the ENA pin's share of time high
    duty = {}
    pat = re.compile(r'^set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}$')
    with open(args.activity) as f:
        for line in f:
            m = pat.match(line.rstrip("\n"))
            if m:
                duty[m.group(1).replace("\\", "")] = float(m.group(3))
    total_ns = None

    # walk up from each cell to the nearest gate
    gate_above = {}

    def above(name):
        if name in gate_above:
            return gate_above[name]
        seen = []
        cur = name
        result = None
        while True:
            r = rows.get(rows[cur]["driver"]) if cur in rows else None
            if r is None:
                break
            if r["kind"] == "gate":
                result = r["instance"]
                break
            if r["instance"] in gate_above:
                result = gate_above[r["instance"]]
                break
            seen.append(r["instance"])
            cur = r["instance"]
        for s in seen:
            gate_above[s] = result
        gate_above[name] = result
        return result

    split = collections.OrderedDict((k, [0, 0.0]) for k in (
        "root and trunk buffers", "gates and copies", "buffers behind gates",
        "SRAM clock drivers", "hclk network and gate", "register clock pins, core_clk",
        "register clock pins, hclk"))
    fam = collections.defaultdict(lambda: {"copies": 0, "regs": 0, "gate_w": 0.0, "buf_w": 0.0,
                                           "buf_full_w": 0.0, "ck_w": 0.0, "ck_full_w": 0.0,
                                           "bufs": 0})
    sram_drivers = {r["driver"] for r in rows.values() if "fakeram" in r["cell"]}
    for name, r in rows.items():
        kind = r["kind"]
        if r["clock"] == "hclk" and kind != "register":
            split["hclk network and gate"][0] += 1
            split["hclk network and gate"][1] += r["actual_w"]
            continue
        if kind == "gate":
            split["gates and copies"][0] += 1
            split["gates and copies"][1] += r["actual_w"]
            f = fam[family_of(name)]
            f["copies"] += 1
            f["gate_w"] += r["actual_w"]
        elif kind == "network":
            g = above(name)
            if (name in sram_drivers or name.startswith("sram_clock")) and g is None:
                key = "SRAM clock drivers"
            elif g is None:
                key = "root and trunk buffers"
            else:
                key = "buffers behind gates"
                f = fam[family_of(g)]
                f["bufs"] += 1
                f["buf_w"] += r["actual_w"]
                f["buf_full_w"] += r["full_w"]
            split[key][0] += 1
            split[key][1] += r["actual_w"]
        elif kind == "register":
            ck = r["actual_w"] - r["still_w"]
            ck_full = r["full_w"] - r["still_w"]
            key = "register clock pins, hclk" if r["clock"] == "hclk" else "register clock pins, core_clk"
            split[key][0] += 1
            split[key][1] += ck
            g = above(name)
            f = fam[family_of(g) if g else "(ungated)"]
            f["regs"] += 1
            f["ck_w"] += ck
            f["ck_full_w"] += ck_full

    network = sum(v[1] for k, v in split.items() if not k.startswith("register"))
    print(f"Clock network of {args.label} on the workload, TT (mW)")
    for k, (n, w) in split.items():
        print(f"  {k:34s} {n:6d} {w*1e3:8.3f}")
    print(f"  {'clock network (cells)':34s} {'':6s} {network*1e3:8.3f}")
    if args.power:
        with open(args.power) as f:
            figures = json.load(f)["figures"]
        print(f"  {'sign-off clock power':34s} {'':6s} {figures['clock_power_mw']:8.3f}")
        print(f"  {'sign-off sequential, total power':34s} {'':6s} {figures['sequential_power_mw']:8.3f} "
              f"{figures['power_mw']:8.3f}")

    out = []
    for name, f in fam.items():
        if name == "(ungated)":
            share = 1.0
        else:
            share = duty.get(name)
            if share is None:
                sys.exit(f"gating_study: no enable activity for {name}")
        gated = f["gate_w"] + f["buf_w"] + f["ck_w"]
        ungated = f["buf_full_w"] + f["ck_full_w"]
        out.append((name, group_of(name), f["regs"], share, f["copies"], f["bufs"], f["gate_w"], f["buf_w"],
                    f["ck_w"], gated, ungated, ungated - gated))
    out.sort(key=lambda t: t[0])
    if args.tsv:
        with open(args.tsv, "w") as t:
            t.write("gate\tkind\tregisters\tenable_share\tcells\tbuffers\tgate_uw\tbuffers_uw\tclock_pins_uw"
                    "\tgated_uw\tungated_uw\tsaving_uw\n")
            for o in out:
                t.write("\t".join([o[0], o[1], str(o[2]), f"{o[3]:.4f}", str(o[4]), str(o[5])]
                                  + [f"{x*1e6:.2f}" for x in o[6:]]) + "\n")

    # registers' family, for arrivals and hold ends
    reg_family = {}
    for name, r in rows.items():
        if r["kind"] == "register" and r["clock"] == "core_clk":
            g = above(name)
            reg_family[name] = group_of(family_of(g)) if g else "(ungated)"
    arrivals = collections.defaultdict(list)
    if args.nodes:
        with open(args.nodes) as f:
            head = f.readline().rstrip("\n").split("\t")
            for line in f:
                n = dict(zip(head, line.rstrip("\n").split("\t")))
                if n["kind"] != "register" or n["clock"] != "core_clk":
                    continue
                inst = n["instance"].replace("\\", "")
                if inst not in reg_family:
                    sys.exit(f"gating_study: register {inst} of {args.nodes} is not in {args.table}")
                arrivals[reg_family[inst]].append(float(n["in_late_ps"]))
    chains = collections.Counter()
    chain_buffers = collections.Counter()
    if args.hold_ends:
        with open(args.hold_ends) as f:
            head = f.readline().rstrip("\n").split("\t")
            for line in f:
                e = dict(zip(head, line.rstrip("\n").split("\t")))
                if e["endpoint"] != "flop D":
                    continue
                inst = e["instance"].replace("\\", "")
                fam_name = reg_family.get(inst, "(other)")
                chains[fam_name] += 1
                chain_buffers[fam_name] += int(e["hold_buffers"])

    # by kind of gate
    kinds = collections.OrderedDict()
    for o in out:
        k = kinds.setdefault(o[1], [0, 0, [], 0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
        k[0] += 1
        k[1] += o[2]
        k[2].append(o[3])
        k[3] += o[4]
        k[4] += o[5]
        for i, x in enumerate(o[6:12]):
            k[5 + i] += x
        if o[11] < 0:
            k[11] += 1
    print()
    print(f"Gate kinds of {args.label}: gates, registers, enable share (min-max), cells, buffers behind,"
          " gate/buffers/clock pins/gated/ungated/saving in uW, gates that do not pay")
    for name, k in kinds.items():
        print(f"  {name:60s} {k[0]:3d} {k[1]:5d} {min(k[2]):.3f}-{max(k[2]):.3f} {k[3]:4d} {k[4]:4d} "
              + " ".join(f"{x*1e6:8.1f}" for x in k[5:11]) + f" {k[11]:3d}")
    if args.nodes or args.hold_ends:
        print()
        print(f"Gate kinds of {args.label}: late arrival at SS (mean, spread), D hold chains (chains, buffers)")
        for name in kinds:
            a = arrivals.get(name)
            arr = f"{sum(a)/len(a):6.1f} {max(a)-min(a):5.1f}" if a else f"{'-':>6s} {'-':>5s}"
            print(f"  {name:60s} {arr} {chains.get(name, 0):5d} {chain_buffers.get(name, 0):5d}")
        if chains.get("(other)"):
            print(f"  {'(not a core register)':60s} {'':12s} {chains['(other)']:5d} {chain_buffers['(other)']:5d}")


if __name__ == "__main__":
    main()
