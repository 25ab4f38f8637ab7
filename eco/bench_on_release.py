#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
PATCH = HERE / "run_refused.patch"
TOP = "amur_acq_tb"
PERIOD = "+period_ns=8.138"
ERROR_LIMIT = "+error_limit=100"
LINT_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]
UNIT_LINT_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]

# EXPECTED LINES
FAIL = r"^BENCH FAIL at [\d.]+ ns, cycle \d+, "
NEW_STEPS = ["RUN refused after power-up", "RUN refused after rst_n", "RUN after one code word",
             "RUN held through BIST"]


def top(step, message):
    return FAIL + re.escape(step) + ": " + message


def refusal(step, what):
    return [top(step, rf"CTRL after a refused RUN {what}: register 0x01 reads 0x00000001"),
            top(step, rf"RUN_REFUSED after a refused RUN {what}: STATUS bit 11 is 0"),
            top(step, rf"refused RUN {what}: STATUS 0x[0-9a-f]{{8}}, the engine started")]


def unit(check):
    return r"^FAIL " + re.escape(check) + r"(: read [0-9a-f]+, expected [0-9a-f]+)? at \d+$"


POWER_UP = "RUN refused after power-up"
AFTER_RESET = "RUN refused after rst_n"
ONE_WORD = "RUN after one code word"
HELD = "RUN held through BIST"

# CASES
# name: (change, runs, unit lines). Release 1.3 is the project's own RTL under
# the patched benches, and there every failure must come from a new check. The
# other cases plant one fault in the patched acq_regs.sv (text replaced exactly
# once), for the new checks that test what release 1.3 already did or lacks
# altogether. Each run is (test, lines), and each run and the register unit's
# bench must fail with a line matching each pattern.
RELEASE = "release-1.3"
CASES = {
    RELEASE: (None, [
        ("registers", [*refusal(POWER_UP, "after power-up"),
                       top(POWER_UP, r"STATUS after a refused RUN: register 0x02 reads 0x00000003"),
                       top(POWER_UP, r"RUN_REFUSED after writing other ones: STATUS bit 11 is 0"),
                       *refusal(POWER_UP, "again"),
                       *refusal(AFTER_RESET, "after rst_n")]),
        ("peaks", [top(HELD, r"CTRL after BIST with RUN held: register 0x01 reads 0x00000001"),
                   top(HELD, r"after BIST with RUN held: STATUS 0x[0-9a-f]{8}, the engine started"),
                   *refusal(HELD, "after BIST"),
                   top(HELD, r"CODE_VALID after a code word: STATUS bit 5 is 0"),
                   top(HELD, r"RUN_REFUSED after a code word: STATUS bit 11 is 0"),
                   top(HELD, r"RUN_REFUSED after writing other ones: STATUS bit 11 is 0")]),
    ], [unit("RUN refused without a code"), unit("CTRL after a refused RUN"), unit("RUN_REFUSED set"),
        unit("RUN_REFUSED kept by a write to other bits"), unit("RUN cleared by the memory test"),
        unit("RUN refused after the memory test"), unit("RUN_REFUSED after the memory test"),
        unit("CODE_VALID after one code word, RUN_REFUSED kept"), unit("RUN refused 5 cycles after reset"),
        unit("write 5 cycles after reset performed: RUN_REFUSED and no LOST")]),
    "flag-never-cleared": (("end else if (write && reg_addr == ADDR_STATUS && reg_wdata[11]) begin",
                            "end else if (1'b0) begin"), [
        ("registers", [top(POWER_UP, r"STATUS after writing 1 to RUN_REFUSED: register 0x02 reads 0x00000800"),
                       top(POWER_UP, r"STATUS after writing ones over RUN_REFUSED: register 0x02 reads 0x00000800")]),
        ("peaks", [top(HELD, r"RUN_REFUSED after writing 1: STATUS bit 11 is 1")]),
    ], [unit("RUN_REFUSED cleared")]),
    "flag-not-reset": (("\n      run_refused <= 1'b0;\n", "\n"), [
        ("registers", [top(AFTER_RESET, r"STATUS after rst_n with RUN_REFUSED set: register 0x02 reads 0x00000800")]),
    ], [unit("STATUS after reset")]),
    "flag-on-every-ctrl-write": (("if (write && reg_addr == ADDR_CTRL && reg_wdata[0] && !code_valid) begin",
                                  "if (write && reg_addr == ADDR_CTRL) begin"), [
        ("registers", [top(POWER_UP, r"STATUS after RUN = 0 without a code: register 0x02 reads 0x00000800"),
                       top(ONE_WORD, r"STATUS after RUN with one code word: register 0x02 reads 0x00000823")]),
    ], [unit("RUN = 0 not refused"), unit("RUN with a code not refused")]),
    "run-needs-whole-code": (("run <= reg_wdata[0] && code_valid;",
                              "run <= reg_wdata[0] && code_valid && code_addr == 8'd0;"), [
        ("registers", [top(ONE_WORD, r"CTRL after RUN with one code word: register 0x01 reads 0x00000000")]),
        ("peaks", [top(HELD, r"CTRL after RUN with a code word: register 0x01 reads 0x00000000"),
                   top(HELD, r"capture after RUN with a code word: STATUS bit 1 is 0")]),
    ], [unit("RUN set before the memory test"), unit("RUN performed after one code word")]),
}


# SOURCES
# The copy is made as make eco-sources makes it, and the patch applied whole.
# Release 1.3 then gets the project's rtl/ back, so that only the bench hunks
# remain.
def copied_paths():
    text = (HERE / "eco.mk").read_text()
    match = re.search(r"^ECO_COPIED := (.+)$", text, re.MULTILINE)
    if not match:
        raise SystemExit("no ECO_COPIED line in eco/eco.mk")
    return match.group(1).split()


def make_sources(work, change):
    source = work / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for path in copied_paths():
        if (ROOT / path).is_dir():
            shutil.copytree(ROOT / path, source / path)
        else:
            (source / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / path, source / path)
    with open(PATCH) as handle, open(work / "patch.log", "w") as log:
        status = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(source)], stdin=handle,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return None, f"the patch did not apply (exit {status}); log {work / 'patch.log'}"

    if change is None:
        shutil.rmtree(source / "rtl")
        shutil.copytree(ROOT / "rtl", source / "rtl")
        return source, None
    text, replacement = change
    target = source / "rtl" / "acq_regs.sv"
    original = target.read_text()
    if original.count(text) != 1:
        return None, f"'{text.strip()}' found {original.count(text)} times in the patched acq_regs.sv"
    target.write_text(original.replace(text, replacement))
    return source, None


# TOP-LEVEL TESTBENCH
def bench_files(source):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    package = source / "rtl" / "acq_pkg.sv"
    files = [package] + sorted(Path(path) for path in glob.glob(str(source / "rtl" / "*.sv")) if Path(path) != package)
    files += [kit / "sg13g2_udp.v", kit / "sg13g2_stdcell.v", source / "tb" / "amur_acq_sram_model.sv"]
    files += sorted(Path(path) for path in glob.glob(str(source / "tb" / "RM_IHPSG13_*.sv")))
    files += [source / "tb" / "amur_acq_tb_pkg.sv", source / "tb" / "amur_acq_tb.sv"]
    return files


def build_bench(work, source, jobs):
    files = bench_files(source)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        return f"missing sources: {' '.join(missing)}"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", *LINT_OFF,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "--Mdir", str(work / "obj"), "-o", "bench", *[str(path) for path in files]]
    with open(work / "build.log", "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    return None if status == 0 else f"the bench did not build (exit {status}); log {work / 'build.log'}"


# The runs of the design's bench for one test, with their own plusargs.
def bench_runs(test):
    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    return [run.split() for run in runs if f"+test={test}" in run.split()]


# The simulator's own summary lines begin with "- ".
def verdict(lines):
    own = [line for line in lines if not line.startswith("- ")]
    return own[-1] if own else ""


def step_of(line):
    match = re.match(FAIL + r"(.*?): ", line)
    return match.group(1) if match else None


def judge(label, lines, status, patterns, only_new, seconds=None):
    last = verdict(lines)
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    failures = [line for line in lines if re.match(FAIL, line)]
    old = [line for line in failures if step_of(line) not in NEW_STEPS] if only_new else []
    timing = f" ({seconds:.1f} s)" if seconds is not None else ""
    if last.startswith("BENCH FAIL") and not missing and not old:
        print(f"PASS  {label}: failed as it must, {len(failures)} failed checks{timing}")
        for pattern in patterns:
            print("      " + next(line for line in lines if re.search(pattern, line)))
        return True
    if missing:
        reason = f"no line matches {missing[0]}"
    elif old:
        reason = f"an older check failed: {old[0]}"
    else:
        reason = f"ended with '{last}' (exit {status})"
    print(f"FAIL  {label}: {reason}")
    return False


def run_bench(name, work, test, patterns):
    runs = bench_runs(test)
    if not runs:
        print(f"FAIL  {name}, +test={test}: no such run in design.json")
        return 1
    failures = 0
    for plusargs in runs:
        label = f"{name}, {' '.join(plusargs)}"
        log = work / f"run-{'-'.join(argument.strip('+') for argument in plusargs)}.log"
        start = time.monotonic()
        with open(log, "w") as handle:
            status = subprocess.run([str(work / "obj" / "bench"), *plusargs, PERIOD, ERROR_LIMIT], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = log.read_text(errors="replace").splitlines()
        if not judge(label, lines, status, patterns, name == RELEASE, time.monotonic() - start):
            print(f"      log {log}")
            failures += 1
    return failures


# REGISTER UNIT BENCH
# Built from the copy's file list, whose RTL paths lead to the copy's rtl/.
def run_unit(name, work, source, patterns, jobs):
    folder = source / "tests" / "unit" / "regs"
    unit_work = work / "unit"
    unit_work.mkdir(exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), *UNIT_LINT_OFF,
               "--top-module", "tb_regs", "-F", "files.f", "--Mdir", str(unit_work / "obj"),
               "-o", str(unit_work / "tb")]
    with open(unit_work / "build.log", "w") as handle:
        if subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL  {name}, tb_regs: the bench did not build; log {unit_work / 'build.log'}")
            return 1
    log = unit_work / "run.log"
    with open(log, "w") as handle:
        status = subprocess.run([str(unit_work / "tb")], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    label = f"{name}, tb_regs"
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    failures = [line for line in lines if line.startswith("FAIL ") and not line.startswith("FAIL tb_regs")]
    old = [line for line in failures if not any(re.search(pattern, line) for pattern in patterns)]
    ended = any(line.startswith("FAIL tb_regs: ") for line in lines)
    if status != 0 and ended and not missing and not (name == RELEASE and old):
        print(f"PASS  {label}: failed as it must, {len(failures)} failed checks")
        for pattern in patterns:
            print("      " + next(line for line in lines if re.search(pattern, line)))
        return 0
    if missing:
        reason = f"no line matches {missing[0]}"
    elif name == RELEASE and old:
        reason = f"an older check failed: {old[0]}"
    else:
        reason = f"no verdict of its own (exit {status})"
    print(f"FAIL  {label}: {reason}; log {log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="The benches of eco/run_refused.patch on the release 1.3 RTL and "
                                                 "on patched RTL with one fault each, where every new check must fail.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "eco1" / "bench-on-release")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None, help="names of cases")
    args = parser.parse_args()
    names = args.only or list(CASES)
    if unknown := [name for name in names if name not in CASES]:
        parser.error(f"no case named {' '.join(unknown)}")

    failures = 0
    for name in names:
        change, runs, unit_patterns = CASES[name]
        work = args.build.resolve() / name
        work.mkdir(parents=True, exist_ok=True)
        source, problem = make_sources(work, change)
        if problem:
            failures += 1
            print(f"FAIL  {name}: {problem}")
            continue
        failures += run_unit(name, work, source, unit_patterns, args.jobs)
        problem = build_bench(work, source, args.jobs)
        if problem:
            failures += 1
            print(f"FAIL  {name}: {problem}")
            continue
        for test, patterns in runs:
            failures += run_bench(name, work, test, patterns)
    print(f"{failures} of the runs above did not fail as they must" if failures else
          "every run above failed on its new checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
