#!/usr/bin/env python3
"""Writes the capture words and the expected band bins of the acq_fft testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import acq_model as model  # noqa: E402


def noise_case(rng):
    return rng.integers(0, 4, model.SNAPSHOT), rng.integers(0, 4, model.SNAPSHOT)


def tone_case(rng):
    # A full-scale carrier at a negative frequency drives stage 4 to a shift of two
    phase = 2 * np.pi * 7000.1 * np.arange(model.SNAPSHOT) / model.SNAPSHOT
    i_values = np.where(np.cos(phase) >= 0, 3, -3)
    q_values = np.where(np.sin(phase) >= 0, -3, 3)
    return model.sample_code(i_values), model.sample_code(q_values)


def reaches_32(i_values, q_values):
    result = model.forward_transform(i_values, q_values, keep_stages=True)
    for stage, (re, im) in enumerate(result.stages[:-1]):
        shift = result.shifts[stage + 1]
        half = (1 << shift) >> 1
        if shift and max(((re + half) >> shift).max(), ((im + half) >> shift).max()) == 32:
            return True
    return False


def rounding_case(rng):
    # Carriers with some weak samples, drawn until a rounded input reaches +32
    n = np.arange(model.SNAPSHOT)
    search = np.random.default_rng(3)
    for _ in range(1000):
        frequency = search.uniform(0, 8192)
        sign = search.choice([-1, 1])
        offset = search.uniform(0, 6.3)
        phase = 2 * np.pi * frequency * n / model.SNAPSHOT
        i_values = np.where(np.cos(phase) >= 0, 3, -3)
        q_values = np.where(np.sin(phase + offset) >= 0, 3, -3) * sign
        if search.random() < 0.5:
            i_values = np.where(search.random(n.size) < 0.8, i_values, i_values // 3)
            q_values = np.where(search.random(n.size) < 0.8, q_values, q_values // 3)
        try:
            if reaches_32(i_values, q_values):
                return model.sample_code(i_values), model.sample_code(q_values)
        except OverflowError:
            continue
    raise RuntimeError("no carrier reaches a rounded input of +32")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    natural = model.bitrev(np.arange(model.SNAPSHOT), model.STAGES)

    cosine, sine = model.cordic(np.arange(model.SNAPSHOT))
    with open(args.out / "cordic.hex", "w") as cordic:
        for pair in zip(cosine, sine):
            cordic.write(f"{int(pair[0]) & 0x3FF:03x}{int(pair[1]) & 0x3FF:03x}\n")

    with open(args.out / "capture.hex", "w") as capture, \
         open(args.out / "bins.hex", "w") as bins, \
         open(args.out / "exponent.hex", "w") as exponent:
        for make in (noise_case, tone_case, rounding_case):
            i_codes, q_codes = make(rng)
            result = model.forward_transform(model.sample_value(i_codes), model.sample_value(q_codes))
            for word in model.pack_words(i_codes, q_codes):
                capture.write(f"{int(word):016x}\n")
            lanes = ((result.band_im[natural] & 0xFF) << 8) | (result.band_re[natural] & 0xFF)
            for lane in lanes:
                bins.write(f"{int(lane):04x}\n")
            exponent.write(f"{result.exponent:02x}\n")
            print(f"{make.__name__}: shifts {result.shifts}, exponent {result.exponent}")


if __name__ == "__main__":
    main()
