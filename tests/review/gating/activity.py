import random
import sys

# Registers behind each stage gate of release 2.0 (run record gating_study, its table by gate)
ARRAY = {1: 73, 2: 137, 3: 209, 4: 279, 5: 341, 6: 391, 7: 433, 8: 374, 9: 305, 10: 231, 11: 149, 12: 91,
         13: 41, 14: 7}
OUTPUT = {8: 18, 9: 66, 10: 74, 11: 85, 12: 77, 13: 69, 14: 61, 15: 53, 16: 37}
SLOTS = 144
INTERVAL = 150
EVENTS = 2000


def loads(stages, valid_at):
    """Register loads per cycle with a gate per stage and with one gate for the unit."""
    cycles = len(valid_at)
    per_stage = 0
    unit = 0
    first = min(stages) - 1
    last = max(stages) - 1
    total = sum(stages.values())
    for cycle in range(cycles):
        moving = [n for n in stages if cycle - (n - 1) >= 0 and valid_at[cycle - (n - 1)]]
        per_stage += sum(stages[n] for n in moving)
        if any(0 <= cycle - k < cycles and valid_at[cycle - k] for k in range(first, last + 1)):
            unit += total
    return per_stage / cycles, unit / cycles


def main():
    random.seed(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    print("valid share  array per stage  array unit  ratio  output per stage  output unit  ratio")
    for share in (1.0, 0.5, 0.25, 0.1, 0.05):
        valid_at = []
        for _ in range(EVENTS):
            valid_at += [random.random() < share for _ in range(SLOTS)] + [False] * (INTERVAL - SLOTS)
        array = loads(ARRAY, valid_at)
        output = loads(OUTPUT, valid_at)
        print(f"{share:11.2f}  {array[0]:15.0f}  {array[1]:10.0f}  {array[1] / array[0]:5.2f}"
              f"  {output[0]:16.0f}  {output[1]:11.0f}  {output[1] / output[0]:5.2f}")


if __name__ == "__main__":
    main()
