import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))
import acq_model  # noqa: E402

OUTPUT_LATENCY = 9
FRAME = acq_model.FRAME


def frame_bins(center):
    return (center + 2 * acq_model.line_numbers()) & (acq_model.SNAPSHOT - 1)


def tag_bits(tag):
    report, hyp, exponent, sample0 = tag
    return (report << 46) | (hyp << 37) | (exponent << 32) | sample0


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else "."
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)

    band_re = nrng.integers(-128, 128, acq_model.SNAPSHOT)
    band_im = nrng.integers(-128, 128, acq_model.SNAPSHOT)
    band = ((band_im & 0xFF) << 8) | (band_re & 0xFF)

    stimulus = []
    expected = {}
    reads = {}

    def idle(count):
        stimulus.extend([0] * count)

    def load_code():
        code_re = nrng.integers(-128, 128, FRAME)
        code_im = nrng.integers(-128, 128, FRAME)
        words = acq_model.code_words(code_re, code_im)
        for address in rng.sample(range(256), 256):
            stimulus.append((1 << 64) | (address << 65) | int(words[address]))
        return code_re, code_im

    def frame(center, zero, code):
        start = len(stimulus)
        tag = (int(not zero), rng.randrange(294), rng.randrange(27), rng.getrandbits(32))
        stimulus.append((1 << 137) | (int(zero) << 136) | ((center & 0x3FFF) << 122) | (tag_bits(tag) << 75))
        idle(FRAME - 1)
        bins = frame_bins(center)
        if zero:
            product_re = np.zeros(FRAME, dtype=np.int64)
            product_im = np.zeros(FRAME, dtype=np.int64)
        else:
            product_re, product_im = acq_model.spectral_multiply(band_re[bins], band_im[bins], code[0], code[1])
            for j in range(FRAME):
                reads[start + 1 + j] = (int(bins[j]), j == FRAME - 1)
        for j in range(FRAME):
            expected[start + OUTPUT_LATENCY + j] = (j == 0, int(product_re[j]) & 0xFFFF,
                                                     int(product_im[j]) & 0xFFFF, tag)

    idle(4)
    code = load_code()
    idle(5)
    for h in (0, 293):
        frame(acq_model.hypothesis_center(h), False, code)
    frame(16383, False, code)
    frame(rng.randrange(16384), True, code)
    frame(acq_model.hypothesis_center(150), False, code)
    idle(50)
    code = load_code()
    idle(3)
    frame(rng.randrange(16384), False, code)
    frame(rng.randrange(16384), True, code)
    idle(OUTPUT_LATENCY + 10)

    with open(os.path.join(out, "stimulus.hex"), "w") as handle:
        for word in stimulus:
            handle.write(f"{(1 << 139) | word:035x}\n")
    with open(os.path.join(out, "expected.hex"), "w") as handle:
        for n in range(len(stimulus)):
            word = 0
            if n in expected:
                first, re, im, tag = expected[n]
                word |= (1 << 96) | (int(first) << 95) | (re << 79) | (im << 63) | (tag_bits(tag) << 16)
            if n in reads:
                read_bin, last = reads[n]
                word |= (1 << 15) | (read_bin << 1) | int(last)
            handle.write(f"{word:025x}\n")
    with open(os.path.join(out, "band.hex"), "w") as handle:
        for value in band:
            handle.write(f"{int(value):04x}\n")
    print(f"specmul vectors: {len(stimulus)} cycles, {len(expected)} outputs, {len(reads)} band reads")


if __name__ == "__main__":
    main()
