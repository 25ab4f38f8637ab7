#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import acq_model as model  # noqa: E402

FRAME = 1024
LATENCY = 1042          # element p of a frame in to element p out
PRODUCT_LIMIT = 23295   # largest product component


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []    # (flush, valid, first, re, im, tag)
        self.frames = []    # (start cycle, tag, expected re, expected im)
        self.flushes = []

    def garbage(self):
        return self.rng.getrandbits(16), self.rng.getrandbits(16), self.rng.getrandbits(47)

    def idle(self, count, stray_first=False):
        for _ in range(count):
            re, im, tag = self.garbage()
            first = int(stray_first and self.rng.random() < 0.1)
            self.cycles.append([0, 0, first, re, im, tag])

    def flush(self):
        if not self.cycles:
            self.idle(1)
        self.cycles[-1][0] = 1
        self.flushes.append(len(self.cycles) - 1)

    def frame(self, re, im, report=True, length=FRAME, flush_first=False):
        tag = (int(report) << 46) | self.rng.getrandbits(46)
        start = len(self.cycles)
        for j in range(length):
            self.cycles.append([int(flush_first and j == 0), 1, int(j == 0),
                                int(re[j]) & 0xFFFF, int(im[j]) & 0xFFFF, tag])
        if flush_first:
            self.flushes.append(start)
        if length == FRAME:
            out_re, out_im = model.inverse_transform(re, im)
            self.frames.append((start, tag, out_re, out_im))
        return start

    def expected(self):
        length = len(self.cycles)
        trace = [None] * length
        for start, tag, out_re, out_im in self.frames:
            for p in range(FRAME):
                cycle = start + LATENCY + p
                if cycle >= length:
                    raise ValueError("schedule ends before the last output")
                if any(start < f < cycle for f in self.flushes):
                    continue
                if trace[cycle] is not None:
                    raise ValueError(f"two outputs expected in cycle {cycle}")
                trace[cycle] = (p, int(out_re[p]) & 0xFFFF, int(out_im[p]) & 0xFFFF, tag)
        return trace


def product_frame(rng):
    band_re = rng.integers(-91, 91, FRAME)
    band_im = rng.integers(-91, 91, FRAME)
    code_re = rng.integers(-128, 128, FRAME)
    code_im = rng.integers(-128, 128, FRAME)
    return band_re * code_re - band_im * code_im, band_re * code_im + band_im * code_re


def extreme_frame(rng):
    re = rng.integers(-PRODUCT_LIMIT, PRODUCT_LIMIT + 1, FRAME)
    im = rng.integers(-PRODUCT_LIMIT, PRODUCT_LIMIT + 1, FRAME)
    return re, im


def tone_frame(rng):
    j = np.arange(FRAME)
    phase = 2 * np.pi * int(rng.integers(FRAME)) * j / FRAME
    re = np.round(12000 * np.cos(phase)).astype(np.int64)
    im = np.round(12000 * np.sin(phase)).astype(np.int64)
    re[int(rng.integers(FRAME))] += 9000
    return re, im


def zero_frame():
    return np.zeros(FRAME, dtype=np.int64), np.zeros(FRAME, dtype=np.int64)


def build(seed):
    rng = np.random.default_rng(seed)
    schedule = Schedule(random.Random(seed))

    # search with four frames and the drain frame
    schedule.idle(16, stray_first=True)
    schedule.flush()
    schedule.idle(4)
    for make in (product_frame, product_frame, extreme_frame, tone_frame):
        schedule.frame(*make(rng))
    schedule.frame(*zero_frame(), report=False)
    schedule.idle(2500, stray_first=True)

    # flush in the first cycle of the next search
    schedule.frame(*tone_frame(rng), flush_first=True)
    schedule.frame(*product_frame(rng))
    schedule.frame(*zero_frame(), report=False)

    # flush while the drain frame leaves, then a search cut short by a flush
    schedule.idle(300)
    schedule.flush()
    schedule.idle(5)
    schedule.frame(*product_frame(rng))
    schedule.frame(*extreme_frame(rng), length=500)
    schedule.flush()
    schedule.frame(*product_frame(rng))
    schedule.frame(*product_frame(rng))
    schedule.frame(*zero_frame(), report=False)
    schedule.idle(2200, stray_first=True)
    return schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    schedule = build(args.seed)
    trace = schedule.expected()
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "stimulus.txt", "w") as stimulus:
        for flush, valid, first, re, im, tag in schedule.cycles:
            stimulus.write(f"{flush} {valid} {first} {re:04x} {im:04x} {tag:012x}\n")

    with open(args.out / "expected.txt", "w") as expected:
        for entry in trace:
            if entry is None:
                expected.write("0 0 0000 0000 000000000000\n")
            else:
                p, re, im, tag = entry
                expected.write(f"1 {p} {re:04x} {im:04x} {tag:012x}\n")

    outputs = sum(entry is not None for entry in trace)
    print(f"{len(schedule.cycles)} cycles, {len(schedule.frames)} frames, {outputs} outputs expected")


if __name__ == "__main__":
    main()
