#!/usr/bin/env python3
"""Builds and runs every unit testbench in Verilator; fails on the first unit that fails."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
LINT_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]

# UNITS
# name: (top, vectors command or None, runs), where {vectors} stands for the
# unit's vector folder and each run is a list of plusargs.
UNITS = {
    "wrappers": ("tb_wrappers", None, [[]]),
    "mbist": ("tb_mbist", None, [[]]),
    "regs": ("tb_regs", None, [[]]),
    "ctrl": ("tb_ctrl", None, [[]]),
    "peak": ("tb_peak", ["gen.py", "1", "{vectors}"], [["+vectors={vectors}"]]),
    "specmul": ("tb_specmul", ["gen.py", "1", "{vectors}"], [["+vectors={vectors}"]]),
    "capture": ("tb_capture", ["gen.py", "1", "{vectors}"],
                [["+vectors={vectors}", "+iterations=12"]]),
    "capture_jitter": ("tb_capture", ["gen.py", "1", "{vectors}"],
                       [["+vectors={vectors}", "+iterations=12"],
                        ["+vectors={vectors}", "+iterations=2", "+smp_half=61035"]]),
    "fft": ("tb_acq_fft", ["fft_vectors.py", "--seed", "1", "--out", "{vectors}"],
            [["+vectors={vectors}"]]),
    "ifft": ("tb_acq_ifft", ["ifft_vectors.py", "--seed", "1", "--out", "{vectors}"],
             [["+vectors={vectors}"]]),
    "twiddle": ("tb_twiddle", ["twiddle_vectors.py", "--out", "{vectors}"],
                [["+test=table", "+vectors={vectors}"], ["+test=multiply"]]),
}

# BAD INPUTS
# name: list of (vector options, plusargs, pattern). With --bad each is run
# on vectors written with the options added, and must fail with a line that
# matches the pattern.
BAD_INPUTS = {
    "twiddle": [
        (["--bad-entry", "6", "9"], ["+test=table", "+vectors={vectors}"], r"^table 6 entry 9: "),
        ([], ["+test=multiply", "+late_start=5"], r"^stage 5 cycle \d+: "),
    ],
}

# BAD SOURCES
# name: list of (RTL file, text, replacement, plusargs, pattern). With --bad
# the bench is built again on a copy of the file in which the text is
# replaced exactly once, and must fail with a line that matches the pattern.
SEARCH_GATE_ENABLE = ".enable     (load || take || settle_count != '0 || gate_hold),"

OUT_TAG_LOAD = "end else if (frame_begins && waiting_valid) begin"

MBIST_START = "assign start = (rise || start_request) && !test_mode;"
MBIST_START_PULSE = "assign start = rise && !test_mode;"
MBIST_EXIT_STOP = "mbist.en <= 1'b0;\n          if (stop) stopped <= 1'b1;"

BAD_SOURCES = {
    "mbist": [
        ("acq_mbist.sv", MBIST_START, MBIST_START_PULSE, [],
         r"^FAIL restart \d+ cycles after a stop in ENTRY: no mbist_done within "),
        ("acq_mbist.sv", MBIST_EXIT_STOP, "mbist.en <= 1'b0;", [],
         r"^FAIL restart \d+ cycles after a stop in EXIT: mbist_done \d+ cycles after the second rise"),
    ],
    "ifft": [
        ("acq_ifft.sv", OUT_TAG_LOAD, "end else if (!(frame_begins && waiting_valid)) begin", ["+vectors={vectors}"],
         r"out_tag [0-9a-f]+, expected [0-9a-f]+"),
    ],
    "ctrl": [
        ("acq_ctrl_next_hyp.sv", SEARCH_GATE_ENABLE, ".enable     (take || gate_hold),", [],
         r"^FAIL first: 0 frames, expected 1 "),
        ("acq_ctrl_next_hyp.sv", SEARCH_GATE_ENABLE, ".enable     (load || take || gate_hold),", [],
         r"^FAIL first: 0 frames, expected 1 "),
    ],
}

# The capture unit runs a second time with a synchronizer model that delays a
# changing input by a random extra cycle.
EXTRA_SOURCES = {
    "capture": [ROOT / "rtl" / "acq_sync.sv"],
    "capture_jitter": [HERE / "capture" / "acq_sync_jitter.sv"],
}


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def make_vectors(command, vectors, options, log, folder):
    vectors.mkdir(parents=True, exist_ok=True)
    words = [sys.executable] + [word.format(vectors=vectors) for word in command] + options
    return run(words, log, folder) == 0


def build_bench(name, top, folder, build, jobs, files="files.f"):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), *LINT_OFF,
               "--top-module", top, "-F", str(files),
               *[str(path) for path in EXTRA_SOURCES.get(name, [])],
               "--Mdir", str(build / "obj"), "-o", str(build / "tb")]
    return run(command, build / "build.log", folder) == 0


def check_runs(name, runs, build, vectors, folder, failed):
    for index, plusargs in enumerate(runs):
        log = build / f"run{index}.log"
        words = [word.format(vectors=vectors) for word in plusargs]
        status = run([str(build / "tb"), *words], log, folder)
        text = log.read_text(errors="replace")
        passed = (status == 0 and "FAIL" not in text
                  and ("PASS" in text or re.search(r"\b[1-9]\d* passed, 0 failed", text) is not None))
        print(f"{'PASS' if passed else 'FAIL'}  {name} {' '.join(words)}")
        if not passed:
            failed.append((name, f"run {index} (see {log})"))


# A bad input passes only where the bench ran to its own verdict and failed
# on the expected line, so a crash or a missing file does not count.
def judge_bad_run(name, item, bench, plusargs, pattern, vectors, work, folder, failed, label=()):
    log = work / "run.log"
    words = [word.format(vectors=vectors) for word in plusargs]
    status = run([str(bench), *words], log, folder)
    text = log.read_text(errors="replace")
    line = next((line for line in text.splitlines() if re.search(pattern, line)), None)
    caught = status != 0 and "FAIL" in text and line is not None
    if caught:
        verdict = f"failed as it must: {line}"
    elif status == 0:
        verdict = "not caught"
    else:
        verdict = f"failed, but not on '{pattern}'"
    print(f"{'PASS' if caught else 'FAIL'}  {' '.join([name, *label, *words, verdict])}")
    if not caught:
        failed.append((item, f"{verdict} (see {log})"))


def check_bad_inputs(name, vectors_command, build, folder, failed):
    for index, (options, plusargs, pattern) in enumerate(BAD_INPUTS.get(name, [])):
        item = f"{name} bad input {index}"
        work = build / f"bad{index}"
        work.mkdir(exist_ok=True)
        vectors = work / "vectors"
        if vectors_command and not make_vectors(vectors_command, vectors, options, work / "vectors.log", folder):
            failed.append((item, f"vector generation (see {work / 'vectors.log'})"))
            continue
        judge_bad_run(name, item, build / "tb", plusargs, pattern, vectors, work, folder, failed)


# The copy goes into a file list of absolute paths, in place of the original.
def write_bad_source(folder, work, file_name, text, replacement):
    source = ROOT / "rtl" / file_name
    original = source.read_text()
    if original.count(text) != 1:
        return f"'{text}' found {original.count(text)} times in {source}"
    copy = work / file_name
    copy.write_text(original.replace(text, replacement))

    lines = []
    replaced = False
    for line in (folder / "files.f").read_text().splitlines():
        word = line.strip()
        if word and not word.startswith(("+", "-", "$", "/")):
            path = (folder / word).resolve()
            replaced = replaced or path == source
            word = str(copy if path == source else path)
        lines.append(word)
    if not replaced:
        return f"{source} is not in {folder / 'files.f'}"
    (work / "files.f").write_text("\n".join(lines) + "\n")
    return None


def check_bad_sources(name, top, vectors_command, build, folder, jobs, failed):
    first = len(BAD_INPUTS.get(name, []))
    for index, (file_name, text, replacement, plusargs, pattern) in enumerate(BAD_SOURCES.get(name, []), first):
        item = f"{name} bad input {index}"
        work = build / f"bad{index}"
        work.mkdir(exist_ok=True)
        if problem := write_bad_source(folder, work, file_name, text, replacement):
            failed.append((item, problem))
            print(f"FAIL  {name} {file_name}: {problem}")
            continue

        vectors = work / "vectors"
        if vectors_command and not make_vectors(vectors_command, vectors, [], work / "vectors.log", folder):
            failed.append((item, f"vector generation (see {work / 'vectors.log'})"))
            continue
        if not build_bench(name, top, folder, work, jobs, work / "files.f"):
            failed.append((item, f"build (see {work / 'build.log'})"))
            continue
        judge_bad_run(name, item, work / "tb", plusargs, pattern, vectors, work, folder, failed,
                      [file_name, f"'{replacement.strip()}'"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    args = parser.parse_args()

    bad_names = list(dict.fromkeys([*BAD_INPUTS, *BAD_SOURCES]))
    names = args.only if args.only else (bad_names if args.bad else list(UNITS))
    if args.bad:
        items = [f"{name} bad input {index}" for name in names
                 for index in range(len(BAD_INPUTS.get(name, [])) + len(BAD_SOURCES.get(name, [])))]
        if missing := [name for name in names if name not in bad_names]:
            parser.error(f"no bad inputs for {' '.join(missing)}")
    else:
        items = names

    failed = []
    for name in names:
        top, vectors_command, runs = UNITS[name]
        folder = HERE / name.split("_")[0]
        build = (args.build / name).resolve()
        build.mkdir(parents=True, exist_ok=True)
        vectors = build / "vectors"

        # VECTORS
        if vectors_command and not args.bad:
            if not make_vectors(vectors_command, vectors, [], build / "vectors.log", folder):
                failed.append((name, "vector generation"))
                continue

        # BUILD
        if not build_bench(name, top, folder, build, args.jobs):
            for item in items:
                if item == name or item.startswith(f"{name} bad input "):
                    failed.append((item, f"build (see {build / 'build.log'})"))
            continue

        # RUNS
        if args.bad:
            check_bad_inputs(name, vectors_command, build, folder, failed)
            check_bad_sources(name, top, vectors_command, build, folder, args.jobs, failed)
        else:
            check_runs(name, runs, build, vectors, folder, failed)

    for item, reason in failed:
        print(f"failed: {item}: {reason}")
    failures = len({item for item, _ in failed})
    print(f"{len(items) - failures} passed, {failures} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
