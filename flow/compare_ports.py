import argparse
import csv
import os
import sys

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_slacks(path):
    # {(mode, group, check): {port: (slack or None, crpr or None)}}
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slack = None if row["slack_ps"] == "INF" else float(row["slack_ps"])
            crpr = None if row["crpr_ps"] == "-" else abs(float(row["crpr_ps"]))
            table.setdefault((row["mode"], row["group"], row["check"]), {})[row["port"]] = (slack, crpr)
    return table


def worst(ports, less_credit=False):
    # The port of least slack; with less_credit, of least slack once its own
    # clock reconvergence credit is taken off, since the model at the top
    # cannot take that credit on any port.
    timed = [(slack, crpr or 0.0, port) for port, (slack, crpr) in ports.items() if slack is not None]
    if not timed:
        return None, 0.0, None
    slack, crpr, port = min(timed, key=lambda entry: entry[0] - entry[1] if less_credit else entry[0])
    return slack, crpr, port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--model-slacks", help="model slacks of one mode in place of the trial's own")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    views = {}
    for mode in MODES:
        for view in ("model", "flat"):
            path = os.path.join(arguments.folder, f"{arguments.corner}_{mode}_{view}.tsv")
            if view == "model" and arguments.model_slacks and mode in os.path.basename(arguments.model_slacks):
                path = arguments.model_slacks
            if not os.path.isfile(path):
                print(f"ports: FAIL {path} not found")
                return 2
            views.setdefault(view, {}).update(read_slacks(path))

    # GROUPS
    # The worst port of each group in both views. The flat path may take a
    # clock reconvergence credit between its register and the reference
    # register of the port budget, which the model at the top cannot take,
    # so the flat figure less that credit is the one the model must meet,
    # and the group's flat port is the one whose slack less its own credit
    # is least (the credit differs from port to port).
    failures = []
    rows = []
    keys = sorted(views["flat"], key=lambda key: (MODES.index(key[0]), list(views["flat"]).index(key)))
    for key in keys:
        mode, group, check = key
        flat_ports = views["flat"][key]
        model_ports = views["model"].get(key, {})
        flat_slack, credit, flat_port = worst(flat_ports, less_credit=True)
        model_slack, _, model_port = worst(model_ports)
        only_flat = sorted(p for p, (s, _) in flat_ports.items() if s is not None and model_ports.get(p, (None,))[0] is None)
        only_model = sorted(p for p, (s, _) in model_ports.items() if s is not None and flat_ports.get(p, (None,))[0] is None)
        label = f"{arguments.corner} {mode} {group} {check}"
        if only_flat:
            failures.append(f"{label}: {len(only_flat)} ports timed flat but not in the model ({', '.join(only_flat[:4])})")
        if only_model:
            failures.append(f"{label}: {len(only_model)} ports timed in the model but not flat "
                            f"({', '.join(only_model[:4])})")
        if flat_slack is None or model_slack is None:
            failures.append(f"{label}: no timed port in the {'flat block' if flat_slack is None else 'model'}")
            rows.append((mode, group, check, model_slack, flat_slack, None, credit, model_port, flat_port))
            continue
        difference = model_slack - flat_slack
        if abs(difference + credit) > arguments.tolerance:
            failures.append(f"{label}: model {model_slack:.1f} ps ({model_port}), flat {flat_slack:.1f} ps "
                            f"({flat_port}), difference {difference:+.1f} ps with {credit:.1f} ps of flat credit")
        rows.append((mode, group, check, model_slack, flat_slack, difference, credit, model_port, flat_port))

    # TABLE
    path = os.path.join(arguments.folder, f"{arguments.corner}_ports.tsv")
    with open(path, "w") as handle:
        handle.write("corner\tmode\tgroup\tcheck\tmodel_ps\tflat_ps\tdifference_ps\tflat_crpr_ps\tmodel_port\tflat_port\n")
        for mode, group, check, model, flat, difference, credit, model_port, flat_port in rows:
            values = ["-" if v is None else f"{v:.2f}" for v in (model, flat, difference, credit)]
            handle.write("\t".join([arguments.corner, mode, group, check] + values + [model_port or "-", flat_port or "-"])
                         + "\n")

    # RST ROWS
    # One line a group and mode, setup then hold, ready to paste into a run record
    def cell(value, signed=False):
        return "-" if value is None else (f"{value:+.1f}" if signed else f"{value:.1f}")

    by_group = {}
    for mode, group, check, model, flat, difference, credit, _, _ in rows:
        by_group.setdefault((mode, group), {})[check] = (model, flat, difference, credit)
    header = ["mode", "group", "setup model", "setup flat", "difference", "hold model", "hold flat", "difference",
              "flat credit"]
    lines = []
    for (mode, group), checks in by_group.items():
        setup = checks.get("setup", (None,) * 4)
        hold = checks.get("hold", (None,) * 4)
        credits = [c for c in (setup[3], hold[3]) if c]
        lines.append([mode, group, cell(setup[0]), cell(setup[1]), cell(setup[2], True), cell(hold[0]), cell(hold[1]),
                      cell(hold[2], True), " / ".join(f"{c:.1f}" for c in (setup[3], hold[3])) if credits else ""])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    title = f"{arguments.corner} corner ({CORNER_NAMES.get(arguments.corner, arguments.corner)})"
    if arguments.run:
        title += f", run ``{arguments.run}``"
    print(f"ports: {title}, slack in ps, tolerance {arguments.tolerance:g} ps")
    print()
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(line))).rstrip())
    print(rule)
    print()

    for failure in failures:
        print(f"ports: FAIL {failure}")
    if failures:
        return 1
    print(f"ports: pass {len(rows)} group checks of the {arguments.corner} corner within "
          f"{arguments.tolerance:g} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
