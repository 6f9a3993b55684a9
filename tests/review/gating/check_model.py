import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import tmc_model  # noqa: E402


def main():
    path, hidden = sys.argv[1], int(sys.argv[2])
    pairs = 0
    wrong = 0
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            feature_word, score = int(fields[0], 16), int(fields[1], 16)
            words = [int(field, 16) for field in fields[2:]]
            feature = [tmc_model.signed(tmc_model.bits(feature_word, 8 * i + 7, 8 * i), 8) for i in range(6)]
            expected, _ = tmc_model.network(feature, words[:hidden], words[hidden], hidden)
            pairs += 1
            if tmc_model.signed(score, 19) != expected:
                wrong += 1
                if wrong <= 5:
                    print(f"model: pair {pairs} scored {tmc_model.signed(score, 19)}, the model gives {expected}")
    print(f"model: HIDDEN {hidden}, {pairs} valid pairs, {wrong} differ from the reference model")
    sys.exit(1 if wrong or pairs == 0 else 0)


if __name__ == "__main__":
    main()
