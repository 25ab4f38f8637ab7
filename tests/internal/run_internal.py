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
TOP = "amur_acq_internal_tb"
LINT_OFF = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]
RUNS = {"internal": ["+test=internal"], "reset_clears": ["+test=reset_clears"]}

# BAD INPUTS
# name: (plusargs, lines). Each internal run must fail with a line matching
# each pattern. The gates are held open or closed from the bench through
# their enable pin, and the band write enable is held high in the search.
DATAPATH_GATE = "u_fft.u_datapath_gate"
SEARCH_GATE = "u_ctrl.u_next_hyp.u_search_gate"
COLLAR_GATE = "u_fft.g_bank[5].u_bank.u_collar.u_collar_gate"


def gate_line(gate, text):
    return rf"^BENCH FAIL at [\d.]+ ns: {re.escape(gate)}: {text}"


WINDOW = r"\d+ of \d+ clk edges in the search window"
IDLE = "gated clock rose while the engine was idle"
BAD_INPUTS = {
    "datapath-open": ([f"+force_open={DATAPATH_GATE}"], [gate_line(DATAPATH_GATE, WINDOW), gate_line(DATAPATH_GATE, IDLE)]),
    "search-open": ([f"+force_open={SEARCH_GATE}"], [gate_line(SEARCH_GATE, WINDOW)]),
    "collar-open": ([f"+force_open={COLLAR_GATE}"], [gate_line(COLLAR_GATE, WINDOW), gate_line(COLLAR_GATE, IDLE)]),
    "collar-closed": ([f"+force_closed={COLLAR_GATE}"], [gate_line(COLLAR_GATE, "never ran outside reset and test mode")]),
    "search-closed": ([f"+force_closed={SEARCH_GATE}"],
                      [r"^BENCH FAIL at [\d.]+ ns: search ended after 0 reports, expected 4$",
                       gate_line(SEARCH_GATE, "never ran outside reset and test mode")]),
    "search-stuck": ([f"+close_in_search={SEARCH_GATE}"],
                     [r"^BENCH FAIL at [\d.]+ ns: report 1: hypothesis \d+ at search cycle \d+, expected hypothesis 1 at \d+$",
                      r"^BENCH FAIL at [\d.]+ ns: report 4 \(hypothesis \d+\) after the last hypothesis$",
                      r"^BENCH FAIL at [\d.]+ ns: search still running at search cycle \d+, with \d+ reports$"]),
    "band-write": (["+force_band_write=5"], [r"^BENCH FAIL at [\d.]+ ns: band 5: write enable 1 during the search"]),
    "gate-count": (["+new_gates=0"], [r"^BENCH FAIL at [\d.]+ ns: \d+ clock gates of release 1\.2 found, expected 0$"]),
}

# BAD SOURCES
# name: (run, RTL file, text, replacement, lines). The bench is built again
# on a copy of the file in which the text is replaced exactly once, and the
# run must fail with a line matching each pattern. The lost resets below
# clear on the first edges of the reset, so only the reset run sees them.
def reset_line(register, moment):
    return (rf"^BENCH FAIL at [\d.]+ ns: {re.escape(register)} is 0x[0-9a-f]+ right after the reset in "
            rf"{re.escape(moment)}, reset value 0x0$")


BIST_PORT_A = "the memory test, port A"
BIST_PORT_B = "the memory test, port B"
BAD_SOURCES = {
    "list-unreset": ("internal", "acq_regs.sv", "      hyp_list <= '0;\n", "",
                     [r"^BENCH FAIL at [\d.]+ ns: search of the empty list still running at cycle \d+$",
                      r"^BENCH FAIL at [\d.]+ ns: report of hypothesis 0 after the reset, with no list committed$"]),
    "stage-valid-unreset": ("reset_clears", "acq_fft.sv", "      stage_valid <= '{default: 1'b0};\n", "",
                            [reset_line("u_fft.stage_valid", "the transform")]),
    "compare-expected-unreset": ("reset_clears", "acq_mbist_collar.sv", "      compare_expected <= 1'b0;\n", "",
                                 [reset_line("u_fft.g_bank[4].u_bank.u_collar.compare_expected", BIST_PORT_A)]),
    "expected-unreset": ("reset_clears", "acq_mbist_collar.sv", "      expected <= 1'b0;\n", "",
                         [reset_line("u_fft.g_bank[0].u_bank.u_collar.expected", BIST_PORT_A)]),
    "bist-din-unreset": ("reset_clears", "acq_mbist_collar.sv", "      bus <= '0;\n",
                         "      bus <= '0;\n      bus.data <= bus.data;\n",
                         [reset_line("u_ifft.g_stage[2].g_pair.u_delay.u_collar.bus.data", BIST_PORT_B)]),
    "wait-zero-unreset": ("reset_clears", "acq_specmul.sv", "      wait_zero <= '0;\n", "",
                          [reset_line("u_specmul.wait_zero", "the search")]),
}


# A substitution is (RTL file, text, replacement); the copy goes into the
# build folder in place of the original.
def substitute(work, change):
    file_name, text, replacement = change
    source = ROOT / "rtl" / file_name
    original = source.read_text()
    if original.count(text) != 1:
        return None, f"'{text.strip()}' found {original.count(text)} times in {source}"
    copy = work / "rtl" / file_name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(original.replace(text, replacement))
    return {source: copy}, None


def sources(replaced=None):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    package = ROOT / "rtl" / "acq_pkg.sv"
    files = [package] + sorted(Path(path) for path in glob.glob(str(ROOT / "rtl" / "*.sv")) if Path(path) != package)
    files = [(replaced or {}).get(path, path) for path in files]
    files += [kit / "sg13g2_udp.v", kit / "sg13g2_stdcell.v", ROOT / "tb" / "amur_acq_sram_model.sv"]
    files += sorted(Path(path) for path in glob.glob(str(ROOT / "tb" / "RM_IHPSG13_*.sv")))
    files += [ROOT / "tb" / "amur_acq_tb_pkg.sv", HERE / "amur_acq_internal_tb.sv"]
    return files


def build(work, jobs, replaced=None):
    missing = [str(path) for path in sources(replaced) if not path.exists()]
    if missing:
        print(f"missing sources: {' '.join(missing)}")
        return False
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
               *LINT_OFF, "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "--Mdir", str(work / "obj"), "-o", "bench",
               *[str(path) for path in sources(replaced)]]
    log = work / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"the bench did not build (exit {status}); log {log}")
    return status == 0


def run(work, plusargs, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run([str(work / "obj" / "bench"), *plusargs], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return status, log.read_text(errors="replace").splitlines(), time.monotonic() - start


# The simulator's own summary lines begin with "- ".
def verdict(lines):
    own = [line for line in lines if not line.startswith("- ")]
    return own[-1] if own else ""


def passed(status, lines):
    return status == 0 and verdict(lines) == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "internal")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--only", nargs="*", default=None, help="names of bad inputs")
    parser.add_argument("--substitute", nargs=3, metavar=("FILE", "TEXT", "REPLACEMENT"),
                        help="build on a copy of rtl/FILE with TEXT replaced once")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    args = parser.parse_args()
    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)

    names = args.only if args.only else [*BAD_INPUTS, *BAD_SOURCES]
    if unknown := [name for name in names if name not in BAD_INPUTS and name not in BAD_SOURCES]:
        parser.error(f"no bad input named {' '.join(unknown)}")
    replaced = None
    if args.substitute:
        replaced, problem = substitute(work, args.substitute)
        if problem:
            print(problem)
            return 1
    if not build(work, args.jobs, replaced):
        return 1

    # NORMAL RUNS
    if not args.bad:
        failures = 0
        for name, plusargs in RUNS.items():
            log = work / f"run-{name}.log"
            status, lines, seconds = run(work, plusargs + args.plusargs, log)
            for line in lines:
                if line.startswith(("search", "BENCH", "reset")):
                    print(line)
            if passed(status, lines):
                print(f"PASS  internal bench, {' '.join(plusargs)} ({seconds:.1f} s)")
            else:
                failures += 1
                print(f"FAIL  internal bench, {' '.join(plusargs)} (exit {status}); log {log}")
        return 1 if failures else 0

    # BAD INPUTS
    # A bad input counts only where the bench ran to its own verdict and
    # failed on the expected line, so a crash or a gate that is missing
    # does not count as caught. A bad source has a build of its own.
    failures = 0
    for name in names:
        bench = work
        if name in BAD_SOURCES:
            run_name, file_name, text, replacement, patterns = BAD_SOURCES[name]
            plusargs = RUNS[run_name]
            bench = work / f"bad-{name}"
            bench.mkdir(exist_ok=True)
            replaced, problem = substitute(bench, (file_name, text, replacement))
            if problem or not build(bench, args.jobs, replaced):
                failures += 1
                print(f"FAIL  {name}: {problem or 'the bench did not build on the copy'}")
                continue
        else:
            plusargs, patterns = BAD_INPUTS[name]
            plusargs = RUNS["internal"] + plusargs
        log = work / f"bad-{name}.log"
        status, lines, _ = run(bench, plusargs + args.plusargs, log)
        found = [next((line for line in lines if re.search(pattern, line)), None) for pattern in patterns]
        missing = [pattern for pattern, line in zip(patterns, found) if line is None]
        if status == 0 and verdict(lines).startswith("BENCH FAIL") and not missing:
            print(f"PASS  {name}: failed as it must")
            for line in found:
                print(f"      {line}")
        else:
            failures += 1
            reason = "not caught" if passed(status, lines) else f"no line matching {' and '.join(missing) or 'a verdict'}"
            print(f"FAIL  {name}: {reason} (exit {status}); log {log}")
    print(f"{len(names) - failures} of {len(names)} bad inputs failed as they must")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
