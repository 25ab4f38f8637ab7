import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))
import acq_model  # noqa: E402

REPORT_LATENCY = 6


def signed16(value):
    return value & 0xFFFF


class Stream:
    def __init__(self):
        self.cycles = []

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(dict(valid=0, first=0, last=0, index=0, re=0, im=0, tag=None, abort=0))

    def frame(self, values, tag):
        start = len(self.cycles)
        for p, (re, im) in enumerate(values):
            self.cycles.append(dict(valid=1, first=int(p == 0), last=int(p == 1023), index=p,
                                    re=re, im=im, tag=tag, abort=0))
        return start

    def abort(self, cycle):
        while len(self.cycles) <= cycle:
            self.idle(1)
        self.cycles[cycle]["abort"] = 1


def tag_bits(tag):
    report, hyp, exponent, sample0 = tag
    return (report << 46) | (hyp << 37) | (exponent << 32) | sample0


def value_for(mag_target):
    """An (re, im) pair whose magnitude is mag_target, with the smaller component nonzero."""
    small = mag_target // 3
    large = mag_target - (small >> 1)
    return large, -small


def op1_frame():
    values = [(0, 0)] * 1024
    for phase, mag in ((4, 50), (2, 50), (6, 45), (3, 100), (7, 22)):
        re, im = value_for(mag)
        values[int(acq_model.bitrev(phase, 10))] = (re, im)
    return values


def wrap_frame():
    values = [(1, 0)] * 1024
    for phase, mag in ((0, 1000), (1023, 900), (1, 800), (1022, 700), (2, 650), (3, 200), (500, 300)):
        re, im = value_for(mag)
        values[int(acq_model.bitrev(phase, 10))] = (-im, re)
    return values


def random_frame(rng, span):
    values = []
    for _ in range(1024):
        re = rng.randint(-span, span - 1)
        im = rng.randint(-span, span - 1)
        values.append((re, im))
    return values


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else "."
    rng = random.Random(seed)
    stream = Stream()
    frames = []

    def add(values, report, gap=0, abort_at=None):
        tag = (report, rng.randrange(294), rng.randrange(27), rng.getrandbits(32))
        start = stream.frame(values, tag)
        frames.append((start, values, tag))
        if gap:
            stream.idle(gap)
        if abort_at is not None:
            stream.abort(start + abort_at)

    stream.idle(3)
    add(op1_frame(), 1)
    add(wrap_frame(), 1)
    add(random_frame(rng, 24000), 1)
    add(random_frame(rng, 6), 1)
    add([(-32768, -32768)] + random_frame(rng, 32768)[1:], 1)
    add(random_frame(rng, 3), 0)
    add(random_frame(rng, 24000), 1, gap=20, abort_at=1023 + rng.randint(0, 5))
    add(random_frame(rng, 24000), 1, gap=20, abort_at=rng.randint(10, 1000))
    add(random_frame(rng, 200), 1, gap=7, abort_at=1023 + 6)
    for _ in range(6):
        add(random_frame(rng, rng.choice((4, 100, 24000))), rng.randint(0, 1))
    stream.idle(REPORT_LATENCY + 4)

    # expected report fields each cycle
    aborts = [c["abort"] for c in stream.cycles]
    events = {}
    for start, values, tag in frames:
        last = start + 1023
        cut = any(aborts[c] for c in range(start, last + REPORT_LATENCY))
        if not tag[0] or cut:
            continue
        re, im = np.array(values).T
        peaks = acq_model.select_peaks(acq_model.magnitude(re, im))
        best = (int(peaks.best_mag), int(peaks.best_phase))
        second = (int(peaks.second_mag), int(peaks.second_phase))
        events[last + REPORT_LATENCY] = (tag, best, second)

    fields = (0, 0, 0, 0, 0, 0, 0)
    with open(os.path.join(out, "stimulus.hex"), "w") as stim, open(os.path.join(out, "expected.hex"), "w") as expect:
        for n, c in enumerate(stream.cycles):
            tag = tag_bits(c["tag"]) if c["tag"] else 0
            word = (1 << 99) | (c["abort"] << 98) | (c["valid"] << 97) | (c["first"] << 96) | (c["last"] << 95)
            word |= (c["index"] << 85) | (signed16(c["re"]) << 69) | (signed16(c["im"]) << 53) | (tag << 6)
            stim.write(f"{word:025x}\n")
            valid = 0
            if n in events:
                tag, best, second = events[n]
                fields = (tag[1], best[0], second[0], best[1], second[1], tag[2], tag[3])
                valid = 1
            hyp, best_mag, second_mag, best_phase, second_phase, exponent, sample0 = fields
            e = (valid << 98) | (hyp << 89) | (best_mag << 73) | (second_mag << 57) | (best_phase << 47)
            e |= (second_phase << 37) | (exponent << 32) | sample0
            expect.write(f"{e:025x}\n")
    print(f"peak vectors: {len(stream.cycles)} cycles, {len(events)} reports")
    first_two = [events[k] for k in sorted(events)][:2]
    print(f"OP-1 case: best phase {first_two[0][1][1]} second phase {first_two[0][2][1]} ({first_two[0][2][0]})")
    print(f"wrap case: best phase {first_two[1][1][1]} second phase {first_two[1][2][1]} ({first_two[1][2][0]})")


if __name__ == "__main__":
    main()
