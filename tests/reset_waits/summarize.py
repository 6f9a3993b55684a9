#!/usr/bin/env python3

import argparse
import sys

# Cycles with ahb_hreadyout low of a lone access, from the interface
# specification, section AHB-Lite timing
TABLE = {
    "counter_read": (4, 5),
    "core_status_read": (4, 5),
    "mask_read": (4, 5),
    "mask_write": (6, 7),
    "lookup_read": (5, 6),
    "lookup_write": (7, 8),
    "weight_read": (5, 6),
    "weight_write": (8, 9),
}
KINDS = list(TABLE)
STAGES = ["before_request", "request_up", "in_core", "answered", "after_end"]


class LogError(Exception):
    pass


def read_log(path, merged):
    verdict = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("SWEEP "):
                verdict = line
                continue
            if line.startswith("ERROR"):
                merged["errors"].append(f"{path}: {line}")
                continue
            if not line.startswith("RESULT "):
                continue
            try:
                read_result(line.split()[1:], merged)
            except (ValueError, IndexError, KeyError) as fault:
                raise LogError(f"{path}:{number}: cannot read '{line}' ({fault})")
    if verdict is None:
        raise LogError(f"{path}: no verdict, the run did not finish")
    if verdict != "SWEEP PASS":
        merged["errors"].append(f"{path}: {verdict}")
    merged["logs"] += 1


def read_result(fields, merged):
    tag = fields[0]
    if tag == "lone":
        kind, phase = fields[1], fields[2]
        fewest, most, behind = (int(value) for value in fields[3:6])
        entry = merged["lone"].setdefault(kind, [1000, 0, 0])
        entry[0] = min(entry[0], fewest)
        entry[1] = max(entry[1], most)
        entry[2] = max(entry[2], behind)
        merged["lone_phase"].setdefault((kind, phase), [1000, 0])
        merged["lone_phase"][(kind, phase)][0] = min(merged["lone_phase"][(kind, phase)][0], fewest)
        merged["lone_phase"][(kind, phase)][1] = max(merged["lone_phase"][(kind, phase)][1], most)
    elif tag == "cut":
        kind, most, landed_okay, landed_error = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
        merged["cut_most"][kind] = max(merged["cut_most"].get(kind, 0), most)
        landed = merged["landed"].setdefault(kind, [0, 0])
        landed[0] += landed_okay
        landed[1] += landed_error
    elif tag == "stage":
        kind, stage = fields[1], fields[2]
        if stage not in STAGES:
            raise ValueError(f"unknown stage {stage}")
        okay, error = (int(value) for value in fields[3:5])
        entry = merged["stage"].setdefault((kind, stage), [0, 0])
        entry[0] += okay
        entry[1] += error
    elif tag == "stage_next":
        kind, stage, next_kind, most = fields[1], fields[2], fields[3], int(fields[4])
        if stage not in STAGES or next_kind not in TABLE:
            raise ValueError(f"unknown stage {stage} or kind {next_kind}")
        key = (kind, stage)
        merged["stage_excess"][key] = max(merged["stage_excess"].get(key, -100), most - TABLE[next_kind][1])
    elif tag == "next":
        kind, waits, count = fields[1], int(fields[2]), int(fields[3])
        histogram = merged["next"].setdefault(kind, {})
        histogram[waits] = histogram.get(waits, 0) + count
    elif tag == "most":
        kind, waits, where = fields[1], int(fields[2]), " ".join(fields[3:])
        if kind not in merged["most"] or waits > merged["most"][kind][0]:
            merged["most"][kind] = (waits, where)
        phase = [field for field in fields if field.startswith("phase=")][0].split("=")[1]
        key = (kind, phase)
        merged["phase_most"][key] = max(merged["phase_most"].get(key, 0), waits)
    elif tag == "gap":
        kind, gap, waits = fields[1], int(fields[2]), int(fields[3])
        key = (kind, gap)
        merged["gap"][key] = max(merged["gap"].get(key, 0), waits)
    elif tag == "cases":
        merged["cases"] += int(fields[1])
    elif tag == "polls":
        merged["polls"] = max(merged["polls"], int(fields[1]))
    else:
        raise ValueError(f"unknown tag {tag}")
    if tag not in ("cases", "polls") and fields[1] not in TABLE:
        raise ValueError(f"unknown kind {fields[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--max-excess", type=int, default=None,
                        help="fail when a next access waits more than this over the table")
    arguments = parser.parse_args()

    merged = {"logs": 0, "errors": [], "lone": {}, "lone_phase": {}, "cut_most": {}, "landed": {}, "stage": {}, "stage_excess": {}, "phase_most": {},
              "next": {}, "most": {}, "gap": {}, "cases": 0, "polls": 0}
    try:
        for path in arguments.logs:
            read_log(path, merged)
    except (OSError, LogError) as fault:
        print(f"FAIL: {fault}")
        return 1

    failed = False
    for kind in KINDS:
        if kind not in merged["next"] or kind not in merged["most"]:
            print(f"FAIL: no next access of kind {kind} was measured")
            failed = True
    if failed:
        return 1

    # Lone accesses
    phases = sorted({phase for _, phase in merged["lone_phase"]})
    print("Lone accesses (no reset): cycles with HREADYOUT low by hclk phase, and right behind another core access")
    print(f"{'access':18} {'table':>8} " + " ".join(f"{'phase ' + phase:>11}" for phase in phases) + f" {'behind':>7}")
    for kind in KINDS:
        low, high = TABLE[kind]
        cells = []
        for phase in phases:
            fewest, most = merged["lone_phase"].get((kind, phase), (None, None))
            cells.append("-" if fewest is None else (f"{fewest}" if fewest == most else f"{fewest}-{most}"))
        print(f"{kind:18} {f'{low} or {high}':>8} " + " ".join(f"{cell:>11}" for cell in cells)
              + f" {merged['lone'][kind][2]:>7}")
    print()

    # Cut accesses
    print("Cut accesses: OKAY/ERROR by where the reset fell, most cycles with HREADYOUT low, and writes that landed (OKAY/ERROR)")
    print(f"{'access':18} " + " ".join(f"{stage:>15}" for stage in STAGES) + f" {'most':>5} {'landed':>11}")
    for kind in KINDS:
        if kind not in merged["cut_most"]:
            continue
        cells = []
        for stage in STAGES:
            okay, error = merged["stage"].get((kind, stage), (0, 0))
            cells.append(f"{okay}/{error}")
        landed = merged["landed"][kind]
        print(f"{kind:18} " + " ".join(f"{cell:>15}" for cell in cells) + f" {merged['cut_most'][kind]:>5}"
              + f" {f'{landed[0]}/{landed[1]}':>11}")
    print()
    print("Most excess of any next access over the table, by the cut access and where the reset fell in it")
    print(f"{'cut access':18} " + " ".join(f"{stage:>15}" for stage in STAGES))
    for kind in KINDS:
        if kind not in merged["cut_most"]:
            continue
        cells = []
        for stage in STAGES:
            excess = merged["stage_excess"].get((kind, stage))
            cells.append("-" if excess is None else f"{excess:+d}")
        print(f"{kind:18} " + " ".join(f"{cell:>15}" for cell in cells))
    print()

    # Next accesses
    print("First core access after CORE_RESET reads 0: cycles with HREADYOUT low")
    phases = sorted({phase for _, phase in merged["phase_most"]})
    print(f"{'next access':18} {'table':>8} {'most':>5} {'excess':>7} {'gap 0':>6} {'gap 1':>6} {'gap 2':>6} "
          + " ".join(f"{'phase ' + phase:>11}" for phase in phases) + "  histogram")
    worst = None
    for kind in KINDS:
        low, high = TABLE[kind]
        most, where = merged["most"][kind]
        excess = most - high
        gaps = [merged["gap"].get((kind, gap)) for gap in range(3)]
        histogram = " ".join(f"{waits}:{count}" for waits, count in sorted(merged["next"][kind].items()))
        by_phase = [merged["phase_most"].get((kind, phase)) for phase in phases]
        print(f"{kind:18} {f'{low} or {high}':>8} {most:>5} {excess:>+7d} "
              + " ".join(f"{'-' if gap is None else gap:>6}" for gap in gaps) + " "
              + " ".join(f"{'-' if value is None else value:>11}" for value in by_phase) + f"  {histogram}")
        if worst is None or excess > worst[0]:
            worst = (excess, kind, most, where)
    print()
    excess, kind, most, where = worst
    print(f"most excess: {excess:+d}, next {kind} with {most} against {TABLE[kind][1]}, {where}")
    print(f"cases: {merged['cases']} in {merged['logs']} runs, most STATUS reads until CORE_RESET read 0: {merged['polls']}")

    if merged["errors"]:
        print(f"FAIL: {len(merged['errors'])} errors, the first:")
        for line in merged["errors"][:10]:
            print(f"  {line}")
        return 1
    if arguments.max_excess is not None and excess > arguments.max_excess:
        print(f"FAIL: excess {excess:+d} is over the limit of {arguments.max_excess:+d}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
