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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    failed = []
    names = args.only if args.only else list(UNITS)
    for name in names:
        top, vectors_command, runs = UNITS[name]
        folder = HERE / name.split("_")[0]
        build = (args.build / name).resolve()
        build.mkdir(parents=True, exist_ok=True)
        vectors = build / "vectors"

        # VECTORS
        if vectors_command:
            vectors.mkdir(exist_ok=True)
            command = [sys.executable] + [word.format(vectors=vectors) for word in vectors_command]
            if run(command, build / "vectors.log", folder) != 0:
                failed.append(f"{name}: vector generation")
                continue

        # BUILD
        command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs), *LINT_OFF,
                   "--top-module", top, "-F", "files.f",
                   *[str(path) for path in EXTRA_SOURCES.get(name, [])],
                   "--Mdir", str(build / "obj"), "-o", str(build / "tb")]
        if run(command, build / "build.log", folder) != 0:
            failed.append(f"{name}: build (see {build / 'build.log'})")
            continue

        # RUNS
        for index, plusargs in enumerate(runs):
            log = build / f"run{index}.log"
            words = [word.format(vectors=vectors) for word in plusargs]
            status = run([str(build / "tb"), *words], log, folder)
            text = log.read_text(errors="replace")
            passed = (status == 0 and "FAIL" not in text
                      and ("PASS" in text or re.search(r"\b[1-9]\d* passed, 0 failed", text) is not None))
            print(f"{'PASS' if passed else 'FAIL'}  {name} {' '.join(words)}")
            if not passed:
                failed.append(f"{name} run {index} (see {log})")

    for item in failed:
        print(f"failed: {item}")
    print(f"{len(names) - len({item.split(':')[0].split(' ')[0] for item in failed})} passed, "
          f"{len({item.split(':')[0].split(' ')[0] for item in failed})} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
