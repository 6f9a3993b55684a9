#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tmc_model as model  # noqa: E402

PHI_HALF = [20, 27, 13, 42]
ETA_HALF = [24, 17, 35, 9]
RANK = (3, 9)


# CONFIGURATION
# Every weight is zero, so each pair scores exactly the output bias of its row.

def set_row(config, row, out_bias):
    for column in range(config.hidden):
        piece = (out_bias >> (4 * column)) & 0xF if column < 4 else 0
        config.weight[column][row] = model.hidden_word([0] * 6, 0, piece)
    config.weight[model.OUTPUT_COLUMN][row] = model.output_word([0] * config.hidden)


def contest_biases(k):
    if k == 15:
        return -1, 0
    return (1 << k) - 1, 1 << k


# Contest k is held in station k % 4 between eta bins 2g and 2g + 1, g = k // 4, so eight bins give every row.
# Bin 1 scores above bin 0 in every station, which the nearest test relies on.
def build_config(hidden):
    config = model.Config(hidden)
    for station in range(4):
        word_a, word_b = model.lookup_words(0, 0, 0, 0, PHI_HALF[station], ETA_HALF[station],
                                            min(255, 32512 // PHI_HALF[station]), min(255, 32512 // ETA_HALF[station]))
        for index in range(16):
            config.lookup[(station, 0)][index] = word_a
            config.lookup[(station, 1)][index] = word_b
    for k in range(16):
        station, group = k % 4, k // 4
        low, high = contest_biases(k)
        set_row(config, (station << 5) | (2 * group), low)
        set_row(config, (station << 5) | (2 * group + 1), high)
    return config


# EVENTS

class Plan:
    def __init__(self, name):
        self.name = name
        self.tracks = [None] * model.TRACKS
        self.stubs = [[None] * model.STUBS for _ in range(4)]
        self.expect = []                  # (track slot, survives, mask or None)

    def track(self, eta_bits, phi, pt=RANK[1]):
        slot = self.tracks.index(None)
        self.tracks[slot] = model.track_word(RANK[0], pt, eta_bits, phi % 4096, 0)
        return slot

    def stub(self, station, phi, eta_bits, slot=None):
        if slot is None:
            slot = self.stubs[station].index(None)
        assert self.stubs[station][slot] is None, (self.name, station, slot)
        self.stubs[station][slot] = model.stub_word(phi % 4096, eta_bits, 0)
        return slot


def contest_event(first):
    # Tracks A and B share stub X and each has one stub of its own in another station; B's row scores more,
    # so B keeps two stations and A is dropped. A wrong bit of the output bias turns the result over.
    plan = Plan(f"contest {first}")
    for n in range(8):
        k = first + n
        station, group = k % 4, k // 4
        own_a, own_b = (station + 1) % 4, (station + 2) % 4
        centre = 200 + 480 * n
        reach = PHI_HALF[station] // 2
        eta_low = (2 * group << 7) | 127
        eta_high = (2 * group + 1) << 7
        a = plan.track(eta_low, centre - reach)
        b = plan.track(eta_high, centre + reach)
        plan.stub(station, centre, eta_low)
        plan.stub(own_a, centre - reach - PHI_HALF[own_a] + 1, eta_low)
        plan.stub(own_b, centre + reach + PHI_HALF[own_b] - 1, eta_high)
        plan.expect += [(a, False, None), (b, True, (1 << station) | (1 << own_b))]
    return plan


def window_event(variant, half):
    # One stub on or just past the edge of the window decides whether its track has two stations.
    plan = Plan(f"window {variant} {half}")
    axis, sign, step = variant
    for i in range(16):
        station = i // 4
        slot = i % 4 + 4 * half
        partner = (station + 1) % 4
        phi = 120 + 250 * i
        eta = 50
        t = plan.track(eta, phi)
        if axis == "phi":
            offset = sign * (PHI_HALF[station] + step)
            plan.stub(station, phi + offset, eta, slot=slot)
        else:
            offset = sign * (ETA_HALF[station] + step)
            plan.stub(station, phi + 3, eta + offset, slot=slot)
        plan.stub(partner, phi + 2, eta, slot=i % 4 + 4 * (1 - half))
        inside = step == 0
        plan.expect.append((t, inside, (1 << station) | (1 << partner) if inside else None))
    return plan


def nearest_event(slot):
    # Track T sees stubs at 1, 4 and 5 from it; the one at 5 sits in a lower slot than the one at 4, so a low
    # distance bit stuck at zero would keep it. Track U sees only that stub and loses it to T if T keeps it.
    plan = Plan(f"nearest {slot}")
    observers = []
    for station in range(4):
        watched = (slot + station) % 7
        nearest = next(j for j in range(7) if j != watched)
        base = 300 + 1000 * station
        plan.track(128, base)
        observer = base + PHI_HALF[station] + 3
        u = plan.track(127, observer)
        plan.stub(station, base + 1, 128, slot=nearest)
        plan.stub(station, base - 4, 128, slot=7)
        plan.stub(station, base + 5, 128, slot=watched)
        observers.append((station, u, base, observer))

    # U's stub of its own lies outside T's window in that station
    for station, u, base, observer in observers:
        other = (station + 2) % 4
        plan.stub(other, max(observer + 1, base + PHI_HALF[other] + 1), 127)
        plan.expect.append((u, True, (1 << station) | (1 << other)))
    return plan


def stripped(plan, name, stubs=True, tracks=False):
    copy = Plan(name)
    copy.tracks = list(plan.tracks)
    copy.stubs = [list(station) for station in plan.stubs]
    if stubs:
        for station in range(4):
            for slot in range(4):
                copy.stubs[station][slot] = None
    if tracks:
        for slot in range(0, model.TRACKS, 2):
            copy.tracks[slot] = None
    return copy


def plans():
    events = [contest_event(0), contest_event(8)]
    for slot in range(7):
        events.append(nearest_event(slot))
    windows = []
    for axis in ("phi", "eta"):
        for sign in (1, -1):
            for step in (0, 1):
                for half in (0, 1):
                    windows.append(window_event((axis, sign, step), half))
    events += windows

    # Same-parity replays of an event with slots emptied: a stale valid bit would bring an old word back
    first = windows[0]
    events += [first, events[2], stripped(first, "window replay without stubs 0-3"), events[3],
               stripped(first, "window replay without even tracks", stubs=False, tracks=True)]
    return events


# STIMULUS AND FILES

def lay_out(events):
    cycles = []
    starts = []
    for number, plan in enumerate(events):
        start = len(cycles)
        starts.append(start)
        length = 150 + (7 * number) % 21
        block = [model.Cycle() for _ in range(length)]
        for t, word in enumerate(plan.tracks):
            if word is not None:
                block[t].trk_valid = 1
                block[t].trk_data = word
        block[0].trk_sof = 1
        for n in range(4):
            for j, word in enumerate(plan.stubs[n]):
                if word is not None:
                    block[j].stubs[n] = (1, 0, word)
            valid, _, data = block[0].stubs[n]
            block[0].stubs[n] = (valid, 1, data)
        cycles += block
    cycles += [model.Cycle() for _ in range(40)]
    return cycles, starts


def check(events, results):
    for plan, event in zip(events, results):
        for slot, survives, mask in plan.expect:
            got = slot in event.result.survivors
            if got != survives or (mask is not None and event.result.masks[slot] != mask):
                raise SystemExit(f"{plan.name}: track {slot} survives {got} with mask {event.result.masks[slot]:04b}, "
                                 f"the test needs {survives} and {mask}")


def write(path, title, words):
    with open(path, "w") as file:
        file.write("// generated by tests/gen_edges.py, do not edit\n")
        file.write(f"// {title}\n")
        for word in words:
            file.write(word + "\n")


def write_case(folder, name, hidden):
    config = build_config(hidden)
    events = plans()
    cycles, starts = lay_out(events)
    results, counters = model.run_model(cycles, config)
    if [event.start for event in results] != starts:
        raise SystemExit("an event was not accepted where it was laid")
    check(events, results)

    os.makedirs(folder, exist_ok=True)
    title = f"case {name} HIDDEN {hidden}"
    writes = config.ahb_writes() + [(0x0000, 1)]
    write(os.path.join(folder, "cfg.hex"), title, [f"{addr:04x}{data:08x}" for addr, data in writes] + ["ffffffffffff"])
    write(os.path.join(folder, "stim.hex"), title, [f"{cycle.pack():046x}" for cycle in cycles] + ["f" * 46])
    frames = [f"{word:013x}" for event in results for word in event.result.frame]
    write(os.path.join(folder, "expect.hex"), title, frames + ["1ffffffffffff"])
    write(os.path.join(folder, "counters.hex"), title, [f"{value:04x}" for value in counters.as_list()])
    write(os.path.join(folder, "pairs.hex"), title, [f"{len(event.result.pairs):04x}" for event in results])
    write(os.path.join(folder, "starts.hex"), title, [f"{event.start:04x}" for event in results])

    survivors = sum(len(event.result.survivors) for event in results)
    return (f"{name}: {len(results)} events, {len(cycles)} cycles, {len(writes)} writes, {survivors} candidates, "
            f"counters {counters.as_list()}")


def main():
    parser = argparse.ArgumentParser(description="Writes the edge case of the testbench.")
    parser.add_argument("--hidden", type=int, default=6)
    parser.add_argument("--name", default=None)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder of the cases")
    parser.add_argument("--check", action="store_true", help="compare with the case in --out instead of writing it")
    args = parser.parse_args()
    name = args.name or ("edges" if args.hidden == 6 else f"edges{args.hidden}")

    if not args.check:
        print(write_case(os.path.join(args.out, name), name, args.hidden))
        return 0

    kept = os.path.join(args.out, name)
    with tempfile.TemporaryDirectory() as scratch:
        write_case(os.path.join(scratch, name), name, args.hidden)
        fresh = os.path.join(scratch, name)
        problems = [f"differs: {name}/{file}" for file in sorted(os.listdir(fresh))
                    if not os.path.isfile(os.path.join(kept, file))
                    or not filecmp.cmp(os.path.join(fresh, file), os.path.join(kept, file), shallow=False)]
        if os.path.isdir(kept):
            problems += [f"not generated: {name}/{file}" for file in sorted(set(os.listdir(kept)) - set(os.listdir(fresh)))]
    for problem in problems:
        print(problem)
    print(f"edge case check, {name} at HIDDEN {args.hidden}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
