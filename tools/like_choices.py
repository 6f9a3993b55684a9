#!/usr/bin/env python3
"""Choices for a second synthesis run like an earlier one.

usage: like_choices.py BASE NEW OUT

BASE is the choices file (report_choices) of the synthesis of release 1.1.
NEW is that of a first synthesis of the changed RTL with synthesize -like
BASE. Each line tells of one operator: its key (what it computes), a second
key, then how it was built (times, prices, loads, forms, polarities). A run
follows a line only where the key is the same, so an operator whose key the
change of text renewed is built anew, and may take another form than in the
base netlist, which the layout keeps; the prover of sign-off's equivalence
check then has two forms of one product to relate.

Both runs list their operators in the same order. OUT keeps each line of
BASE, and where the line of NEW at the same place has a key that BASE lacks,
it takes the two keys of NEW with the build of BASE. The build of a line
shapes an operator and cannot change its values; the netlist of the second
run is still proved against the RTL on its own (make equiv-reference).

Stops with FAIL where the two files do not line up: other line counts, a key
of both files at two places, or another kind of line at one place.
"""
import sys


def lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def fail(message):
    print(f"like choices: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: like_choices.py BASE NEW OUT")
    base_path, new_path, out_path = sys.argv[1:]
    base, new = lines(base_path), lines(new_path)
    if not base:
        fail(f"{base_path} holds no line")
    if len(base) != len(new):
        fail(f"{base_path} has {len(base)} lines and {new_path} {len(new)}")
    base_keys = {fields[0] for fields in base}
    new_keys = {fields[0] for fields in new}
    out, renewed = [], 0
    for number, (old, now) in enumerate(zip(base, new), 1):
        if len(old) < 3 or len(now) < 3:
            fail(f"line {number} has fewer than three fields")
        if old[0] == now[0]:
            out.append(old)
            continue
        if old[0] in new_keys or now[0] in base_keys:
            fail(f"line {number}: key {old[0] if old[0] in new_keys else now[0]} stands at another place in the other file")
        if ("/" in old) != ("/" in now) or old.count("/") != now.count("/"):
            fail(f"line {number}: the lines are of other kinds ({' '.join(old[:4])} against {' '.join(now[:4])})")
        out.append(now[:2] + old[2:])
        renewed += 1
    with open(out_path, "w") as handle:
        for fields in out:
            handle.write(" ".join(fields) + "\n")
    print(f"like choices: {len(out)} lines, {renewed} renewed keys given the build of release 1.1")


if __name__ == "__main__":
    main()
