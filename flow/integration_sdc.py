import argparse
import csv
import fnmatch
import os
import sys
import tomllib

from check_abstract import Unparsed, read_ports

# Clock of each port, as the interface specification gives it. Bus bits are
# named with their brackets escaped for the pattern match.
PORT_CLOCKS = [("hclk", "hclk"), ("ahb_*", "hclk"), ("hresetn", "hclk"), ("scan_in[[]15]", "hclk"),
               ("scan_out[[]15]", "hclk"), ("*", "core_clk")]
MODE_PINS = {"func": 0, "shift": 1}  # scan_en and test_mode
OCV = 0.05                           # early and late, on cells and nets


def load_limits(path):
    # The entries of an included file, and of the files it includes, come
    # ahead of the configuration's own.
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = {"clock": [], "port": []}
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for kind, values in load_limits(path).items():
            entries[kind] += values
    for kind in entries:
        entries[kind] += config.get("timing", {}).get(kind, [])
    return entries


def binding(entries, name, mode, key):
    # The first entry that matches the name and mode and has the key binds.
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry[key]
    return None


def port_clock(port):
    return next(clock for pattern, clock in PORT_CLOCKS if fnmatch.fnmatchcase(port, pattern))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="signoff/tmc_top.common.toml")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="tmc_top")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--driver-pin", default="Y")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.signoff, arguments.netlist, arguments.clocks):
        if not os.path.isfile(path):
            print(f"integration: FAIL {path} not found")
            return 2
    try:
        ports = read_ports(arguments.netlist, arguments.design)
    except Unparsed as error:
        print(f"integration: FAIL {error}")
        return 2
    entries = load_limits(arguments.signoff)
    mode = arguments.mode
    with open(arguments.clocks) as handle:
        arrival = {(row["clock"], row["sinks"]): row for row in csv.DictReader(handle, delimiter="\t")}

    lines = []

    # CLOCKS
    clocks = {}
    for clock in ("core_clk", "hclk"):
        period = binding(entries["clock"], clock, mode, "period_ns")
        uncertainty = binding(entries["clock"], clock, mode, "uncertainty_ns")
        if period is None or uncertainty is None:
            print(f"integration: FAIL no period or uncertainty for {clock} in mode {mode}")
            return 1
        clocks[clock] = period * 1000
        lines += [f"create_clock -name {clock} -period {period * 1000:g} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {uncertainty[1] * 1000:g} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {uncertainty[0] * 1000:g} [get_clocks {clock}]"]
    lines.append("set_propagated_clock [all_clocks]")

    # ON-CHIP VARIATION
    # The chip derates the block's delay arcs like its own cells. The model's
    # setup and hold checks already hold the block's own derates, and no check
    # derate is set.
    lines.append("")
    for side, factor in (("early", 1 - OCV), ("late", 1 + OCV)):
        lines += [f"set_timing_derate -{side} -cell_delay {factor:g}", f"set_timing_derate -{side} -net_delay {factor:g}"]

    # MODE
    lines += ["", f"set_case_analysis {MODE_PINS[mode]} [get_ports scan_en]",
              f"set_case_analysis {MODE_PINS[mode]} [get_ports test_mode]"]

    # DRIVE AND LOAD
    inputs = sorted(port for port, direction in ports.items() if direction == "input")
    outputs = sorted(port for port, direction in ports.items() if direction == "output")
    lines.append("")
    for port in inputs:
        driver = binding(entries["port"], port, mode, "driver")
        if driver:
            lines.append(f"set_driving_cell -lib_cell {driver} -pin {arguments.driver_pin} [get_ports {{{port}}}]")
    for port in outputs:
        load = binding(entries["port"], port, mode, "load_ff")
        if load is not None:
            lines.append(f"set_load {load:g} [get_ports {{{port}}}]")

    # PORT BUDGETS
    # The chip clocks the flops outside at the block's mean register arrival,
    # with the early and late means taken for hold and setup.
    lines.append("")
    for port in inputs + outputs:
        if port in clocks:
            continue
        clock = port_clock(port)
        kind = "input" if ports[port] == "input" else "output"
        budget = binding(entries["port"], port, mode, f"{kind}_ns")
        if budget is not None:
            low, high = (value * 1000 for value in budget)
        else:
            share = binding(entries["port"], port, mode, f"{kind}_pct")
            if share is None:
                continue
            low, high = (value / 100 * clocks[clock] for value in share)
        row = arrival.get((clock, "registers"))
        if row is None or row["early_mean_ps"] == "-":
            print(f"integration: FAIL no register arrival of {clock} in {arguments.clocks}")
            return 1
        early, late = float(row["early_mean_ps"]), float(row["late_mean_ps"])
        if kind == "input":
            maximum, minimum = high + late, low + early
        else:
            maximum, minimum = high - early, low - late
        lines += [f"set_{kind}_delay -clock {clock} -max {maximum:.2f} [get_ports {{{port}}}]",
                  f"set_{kind}_delay -clock {clock} -min {minimum:.2f} [get_ports {{{port}}}]"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
