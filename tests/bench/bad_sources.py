#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "amur_acq_tb"
PERIOD = "+period_ns=8.138"
LINT_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]

# BAD SOURCES
# name: (RTL file, text, replacement, runs). The top-level testbench is built
# on a copy of the RTL in which the text is replaced exactly once. Each run
# is (plusargs, patterns): with patterns it must fail with a line matching
# each, without them it must pass, which shows that the older runs miss the
# fault.
FAIL = r"^BENCH FAIL at [\d.]+ ns, cycle \d+, "
BAD_SOURCES = {
    "list-unreset": ("acq_regs.sv", "      hyp_list <= '0;\n", "", [
        (["+test=empty_list", "+seed=11"],
         [FAIL + r"empty search: SEARCHING set [\d.]+ cycles after the read that saw the transform done",
          FAIL + r"no report: unexpected report"]),
        (["+test=empty_list", "+seed=11", "+verilator+rand+reset+2", "+verilator+seed+11"],
         [FAIL + r"empty search: SEARCHING set"]),
    ]),
    "group3-inverted": ("acq_stagger.sv", "      .clk1   (delayed[g]),\n",
                        "      .clk1   (g == 3 ? !delayed[g] : delayed[g]),\n", [
        (["+test=scan_search", "+seed=12"],
         [FAIL + r"shift: output changed while clk was low: rpt_\*",
          FAIL + r"second shift: output changed while clk was low: rpt_\*"]),
        (["+test=scan", "+seed=10"], []),
    ]),
}


def sources(replaced):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    package = ROOT / "rtl" / "acq_pkg.sv"
    files = [package] + sorted(Path(path) for path in glob.glob(str(ROOT / "rtl" / "*.sv")) if Path(path) != package)
    files = [replaced.get(path, path) for path in files]
    files += [kit / "sg13g2_udp.v", kit / "sg13g2_stdcell.v", ROOT / "tb" / "amur_acq_sram_model.sv"]
    files += sorted(Path(path) for path in glob.glob(str(ROOT / "tb" / "RM_IHPSG13_*.sv")))
    files += [ROOT / "tb" / "amur_acq_tb_pkg.sv", ROOT / "tb" / "amur_acq_tb.sv"]
    return files


def build(work, jobs, replaced):
    files = sources(replaced)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        return f"missing sources: {' '.join(missing)}"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", *LINT_OFF,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "--Mdir", str(work / "obj"), "-o", "bench", *[str(path) for path in files]]
    with open(work / "build.log", "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    return None if status == 0 else f"the bench did not build (exit {status}); log {work / 'build.log'}"


# The simulator's own summary lines begin with "- ".
def verdict(lines):
    own = [line for line in lines if not line.startswith("- ")]
    return own[-1] if own else ""


def main():
    parser = argparse.ArgumentParser(description="The top-level testbench on copies of the RTL with one fault each.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "bench-bad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None, help="names of bad sources")
    args = parser.parse_args()
    names = args.only or list(BAD_SOURCES)
    if unknown := [name for name in names if name not in BAD_SOURCES]:
        parser.error(f"no bad source named {' '.join(unknown)}")

    failures = 0
    for name in names:
        file_name, text, replacement, runs = BAD_SOURCES[name]
        work = args.build.resolve() / name
        (work / "rtl").mkdir(parents=True, exist_ok=True)
        source = ROOT / "rtl" / file_name
        original = source.read_text()
        if original.count(text) != 1:
            failures += 1
            print(f"FAIL  {name}: '{text.strip()}' found {original.count(text)} times in {source}")
            continue
        copy = work / "rtl" / file_name
        copy.write_text(original.replace(text, replacement))
        problem = build(work, args.jobs, {source: copy})
        if problem:
            failures += 1
            print(f"FAIL  {name}: {problem}")
            continue

        # A fault counts as caught only where the run reached its own verdict
        # and failed on every expected line, so a crash is no catch.
        for plusargs, patterns in runs:
            label = f"{name}, {' '.join(plusargs)}"
            log = work / f"run-{'-'.join(argument.strip('+') for argument in plusargs)}.log"
            start = time.monotonic()
            with open(log, "w") as handle:
                status = subprocess.run([str(work / "obj" / "bench"), *plusargs, PERIOD], cwd=ROOT,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            seconds = time.monotonic() - start
            lines = log.read_text(errors="replace").splitlines()
            last = verdict(lines)
            if not patterns:
                if status == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
                    print(f"PASS  {label}: passes, as it must ({seconds:.1f} s)")
                else:
                    failures += 1
                    print(f"FAIL  {label}: must pass and ended with '{last}' (exit {status}); log {log}")
                continue
            missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
            if last.startswith("BENCH FAIL") and not missing:
                print(f"PASS  {label}: failed as it must ({seconds:.1f} s)")
                for pattern in patterns:
                    print("      " + next(line for line in lines if re.search(pattern, line)))
            else:
                failures += 1
                reason = f"no line matches {missing[0]}" if missing else f"ended with '{last}' (exit {status})"
                print(f"FAIL  {label}: {reason}; log {log}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
