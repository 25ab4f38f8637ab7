import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))
import acq_model  # noqa: E402

SAMPLES = 65536


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else "."
    rng = np.random.default_rng(seed)
    i_codes = rng.integers(0, 4, SAMPLES)
    q_codes = rng.integers(0, 4, SAMPLES)
    words = acq_model.pack_words(i_codes, q_codes)
    with open(os.path.join(out, "samples.hex"), "w") as handle:
        for i, q in zip(i_codes, q_codes):
            handle.write(f"{(int(q) << 2) | int(i):x}\n")
    with open(os.path.join(out, "words.hex"), "w") as handle:
        for word in words:
            handle.write(f"{int(word):016x}\n")
    print(f"capture vectors: {SAMPLES} samples, {len(words)} words")


if __name__ == "__main__":
    main()
