#!/usr/bin/env python3
"""Enumerates every band access of the forward transform and its search reads,
and fails if two accesses of one cycle meet in a bank or a read overtakes the
write it depends on."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STAGES = 14
PAIRS = 2048
WORDS = 4096
BINS = 16384


def schedule(butterflies):
    # Reads the SCHEDULE localparams of acq_fft and the package latency they use
    package = (ROOT / "rtl" / "acq_pkg.sv").read_text()
    capture_latency = int(re.search(r"CAPTURE_READ_LATENCY\s*=\s*(\d+)", package).group(1))
    source = (ROOT / "rtl" / "acq_fft.sv").read_text()
    values = {"B": butterflies}
    for name, expression in re.findall(r"localparam int (\w+)\s*=\s*([^;]+);", source):
        if "$" in expression or name == "B":
            continue
        expression = expression.replace("acq_pkg::CAPTURE_READ_LATENCY", str(capture_latency))
        expression = re.sub(r"\(([^()]+)\)\s*\?\s*(\w+)\s*:\s*(\w+)", r"(\2 if \1 else \3)", expression)
        expression = expression.replace(" / ", " // ")
        values[name] = eval(expression, {}, dict(values))
    return values


def place(word, bad):
    if bad:
        return word >> 3, word & 7
    parity = bin(word).count("1") & 1
    return word >> 3, (parity << 2) | (word & 3)


def partner_bit(stage):
    return 1 << (11 - stage) if stage <= 11 else 1


def pair_of(stage, count):
    if stage >= 10:
        high = bin(count >> 2).count("1") & 1
        count = (count & ~2) | ((((count >> 1) ^ count ^ high) & 1) << 1)
    return count


def lower_of(stage, pair):
    partner = partner_bit(stage)
    below = partner - 1
    return ((pair << 1) & ~below & ~partner & 0xFFF) | (pair & below)


def words_of(stage, count):
    lower = lower_of(stage, pair_of(stage, count))
    upper = lower | partner_bit(stage)
    if bin(lower).count("1") & 1:
        return upper, lower
    return lower, upper


def bitrev(value, bits):
    return int(f"{value:0{bits}b}"[::-1], 2)


def enumerate_accesses(butterflies, constants):
    # Yields (cycle at the macro, kind, stage, word), cycle 0 being the start pulse.
    # A request register holds the access one cycle after its tick and the
    # macro input register one cycle after that.
    period = constants["PERIOD"]
    ports = constants["PORTS"]
    stage_cycles = constants["STAGE_CYCLES"]
    for stage in range(STAGES):
        base = 1 + stage * stage_cycles + 2
        for count in range(PAIRS):
            first, second = words_of(stage, count)
            read_tick = constants["READ_OFFSET"] + period * count
            write_tick = constants["WRITE_OFFSET"] + period * count
            second_read = 0 if ports == 2 else constants["SECOND_READ"]
            second_write = 0 if ports == 2 else constants["SECOND_WRITE"]
            if stage > 0:
                yield base + read_tick, "read", stage, first
                yield base + read_tick + second_read, "read", stage, second
            yield base + write_tick, "write", stage, first
            yield base + write_tick + second_write, "write", stage, second
    done = 1 + STAGES * stage_cycles
    for index in range(BINS):
        yield done + index + 2, "search", STAGES, bitrev(index, STAGES) >> 2


def check(butterflies, bad):
    constants = schedule(butterflies)
    cycles = {}
    last_write = {}
    reads = {}
    writes = {}
    faults = []

    for cycle, kind, stage, word in enumerate_accesses(butterflies, constants):
        row, bank = place(word, bad)
        entry = cycles.setdefault(cycle, {})
        if bank in entry:
            faults.append(f"cycle {cycle}: {kind} of word {word} (stage {stage}) meets {entry[bank]} in bank {bank}")
        entry[bank] = f"{kind} of word {word}"
        if kind == "write":
            if reads.get((stage, word), -1) >= cycle and stage > 0:
                faults.append(f"stage {stage} writes word {word} before reading it")
            writes[(stage, word)] = writes.get((stage, word), 0) + 1
            last_write[word] = max(last_write.get(word, -1), cycle)
        else:
            if last_write.get(word, -1) >= cycle:
                faults.append(f"cycle {cycle}: {kind} of word {word} in stage {stage} before its last write")
            if (stage - 1, word) not in writes:
                faults.append(f"cycle {cycle}: {kind} of word {word} in stage {stage} before stage {stage - 1} wrote it")
            reads[(stage, word)] = cycle

    if sorted(writes.values()) != [1] * (STAGES * WORDS):
        faults.append("a stage does not write every word exactly once")

    done = 1 + STAGES * constants["STAGE_CYCLES"]
    handover = constants["STAGE_CYCLES"] - PAIRS * constants["PERIOD"]
    return faults, done, handover, len(cycles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad-mapping", action="store_true", help="use bank = w[2:0] to show that a conflict is found")
    args = parser.parse_args()

    failed = False
    for butterflies in (1, 2, 4):
        faults, done, handover, cycles = check(butterflies, args.bad_mapping)
        status = "conflict" if faults else "clean"
        print(f"B = {butterflies}: {cycles} cycles with band accesses, hand-over {handover}, "
              f"start to done {done} cycles: {status}")
        for fault in faults[:5]:
            print("  " + fault)
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
