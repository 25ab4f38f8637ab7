#!/usr/bin/env python3
"""Unit-level equivalence runs of surviving mutants against the original RTL."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DATA = ROOT / "tools" / "mutant_proofs.toml"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBS = [KIT / "sg13g2_sram" / "lib" / f"{macro}_slow_1p08V_125C.lib" for macro in MACROS]
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
DONT_USE = "sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sdf*"
KEEP_CELLS = "sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_dlygate4sd3_1"
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "undecided"}
PROOF_TOP = "proof_top"


class CannotRun(Exception):
    pass


def rtl_files():
    package = ROOT / "rtl" / "acq_pkg.sv"
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def apply_edits(text, edits, where):
    for find, replace in edits:
        count = text.count(find)
        if count != 1:
            raise CannotRun(f"{where}: the text to replace occurs {count} times, not once: {find.strip()[:60]!r}")
        text = text.replace(find, replace)
    return text


def port_header(unit):
    """The parameter and port lists of the unit, from its RTL file, comments removed."""
    for path in rtl_files():
        code = re.sub(r"//[^\n]*", "", path.read_text())
        found = re.search(rf"\bmodule\s+{unit}\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", code, re.S)
        if found:
            return found.group(1) or "", found.group(2)
    raise CannotRun(f"no module {unit} in rtl/")


def outputs(ports):
    """(type, name) of each output port of an ANSI port list."""
    found = []
    for declaration in ports.split(","):
        match = re.match(r"\s*output\s+(.*?)\s*(\w+)\s*$", declaration, re.S)
        if match:
            found.append((" ".join(match.group(1).split()), match.group(2)))
    return found


def write_wrapper(path, wrapper, prelude):
    """The unit under the wrapper's body, each output held at zero while the unit reset is low."""
    parameters, ports = port_header(wrapper["unit"])
    held = outputs(ports)
    if not held:
        raise CannotRun(f"{wrapper['unit']}: no output ports found")
    connections = ",\n".join(f"    .{name}(unit_{name})" for _, name in held) + ","
    wires = "".join(f"  {kind} unit_{name};\n" for kind, name in held)
    qualifiers = wrapper.get("qualifiers", {})
    masks = "".join(f"  assign {name} = unit_rst_n{qualifiers.get(name, '')} ? unit_{name} : '0;\n" for _, name in held)
    body = wrapper["body"].replace("@OUTPUTS@", connections)
    path.write_text(f"{prelude}\nmodule {PROOF_TOP} {parameters} ({ports});\n{wires}{body}\n{masks}\nendmodule\n")


def run(command, log, cwd=ROOT, env=None, timeout=None):
    """Exit status of the command, or None when it outlives the timeout and is stopped with its children."""
    with open(log, "w") as stream:
        process = subprocess.Popen([str(word) for word in command], cwd=cwd, env=env, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def tail(log, lines=15):
    return "\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


def libraries():
    return [CELL_LIB, *MACRO_LIBS]


def prove(mutant, settings, claim, wrappers, prelude, build):
    folder = build / mutant.get("folder", str(mutant["number"]))
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    (folder / "src").mkdir()
    started = time.monotonic()

    # SOURCES
    golden_files = rtl_files()
    mutant_files = list(golden_files)
    wrapper = wrappers.get(mutant.get("wrapper"))
    if mutant.get("wrapper") and wrapper is None:
        raise CannotRun(f"mutant {mutant['number']}: no wrapper {mutant['wrapper']}")
    if wrapper and "base" in wrapper:
        wrapper = {**wrappers[wrapper["base"]], **wrapper}
    if wrapper:
        top, clocks = PROOF_TOP, wrapper["clocks"]
        write_wrapper(folder / "src" / "wrapper.sv", wrapper, prelude.replace("@STRETCH@", str(claim["stretch"])))
        golden_files.append(folder / "src" / "wrapper.sv")
        mutant_files.append(folder / "src" / "wrapper.sv")
    else:
        top, clocks = mutant["top"], mutant["clocks"]
    if mutant["file"] == "wrapper":
        changed = folder / "src" / "wrapper.sv"
        mutated = folder / "src" / "wrapper_mutated.sv"
    else:
        changed = ROOT / mutant["file"]
        mutated = folder / "src" / changed.name
    mutated.write_text(apply_edits(changed.read_text(), mutant["edits"], mutant["file"]))
    mutant_files = [mutated if path == changed else path for path in mutant_files]
    parameters = mutant.get("parameters", [])

    # REFERENCE OF THE ORIGINAL
    command = ["gatesyn", "ref", "--top", top, *[word for lib in libraries() for word in ("--lib", lib)],
               *[word for setting in parameters for word in ("-G", setting)], "--ignore-assertions",
               "--findings", folder / "in" / "reference.findings", "-o", folder / "in" / "reference.v", *golden_files]
    if run(command, folder / "reference.log") != 0:
        raise CannotRun(f"mutant {mutant['number']}: no reference\n{tail(folder / 'reference.log')}")

    # SYNTHESIS OF THE MUTANT
    sdc = folder / "src" / "clocks.sdc"
    sdc.write_text("".join(f"create_clock -name {clock} -period 10 [get_ports {clock}]\n" for clock in clocks))
    environment = dict(os.environ, SYNTH_TOP=top, SYNTH_OUT=str(folder / "synth"),
                       SYNTH_RTL=" ".join(map(str, mutant_files)), SYNTH_PARAMETERS=" ".join(parameters),
                       SYNTH_SDC=str(sdc), SYNTH_SDC_DIR=str(folder / "src"), SYNTH_CELL_LIB=str(CELL_LIB),
                       SYNTH_MACRO_LIBS=" ".join(map(str, MACRO_LIBS)), SYNTH_TECH_LEF=str(TECH_LEF),
                       SYNTH_DONT_USE=DONT_USE, SYNTH_KEEP_CELLS=KEEP_CELLS, SYNTH_THREADS=str(settings["threads"]))
    log = folder / "synth.log"
    if run(["gatesyn", ROOT / "tools" / "synth.tcl"], log, env=environment) != 0:
        raise CannotRun(f"mutant {mutant['number']}: synthesis failed\n{tail(log)}")
    if re.search(r"SDC-002.*clocks\.sdc", log.read_text(errors="replace")):
        raise CannotRun(f"mutant {mutant['number']}: a clock constraint failed")
    shutil.copy(folder / "synth" / f"{top}.v", folder / "in" / "netlist.v")
    shutil.copytree(folder / "synth" / "stages", folder / "in" / "stages")

    # JOB
    budget = mutant.get("budget", settings["budget"])
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapping = lambda values: "{" + ", ".join(f"{name}: {value}" for name, value in values.items()) + "}"
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in libraries())}",
        f"mode: {mutant['mode']}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {settings['threads']}",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "trace_vcd: 'difference.vcd'",
    ]
    if wrapper and mutant["mode"] in ("reset", "twoway", "replace"):
        lines += ["reset: {rst_n: 0}", f"reset_cycles: {claim['reset_cycles']}"]
    # The stretcher of the wrapper drives the unit's clears from a register,
    # which the pulse guard wants paired bit for bit, while the reference holds
    # it as one word. The mutants change no clock or clear logic of the unit.
    if wrapper:
        lines.append("control_rule: off")
    if "settle_ticks" in mutant:
        lines.append(f"settle_ticks: {mutant['settle_ticks']}")
    if mutant.get("constants"):
        lines.append(f"constants: {mapping(mutant['constants'])}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")

    # EQUIVALENCE
    real = folder.resolve()
    status = run(["eqcheck", "--config", "job.yaml"], real / "run.log", cwd=real, timeout=budget + 300)
    seconds = time.monotonic() - started
    if status is None:
        raise CannotRun(f"mutant {mutant['number']}: the checker ran past its wall budget and was stopped")
    if status not in VERDICTS:
        raise CannotRun(f"mutant {mutant['number']}: the checker could not run (exit {status})\n{tail(real / 'run.log')}")
    return result(mutant, status, seconds, first_difference(real) if status == 1 else summary(real), folder)


def first_difference(folder):
    report = folder / "report.json"
    if report.is_file():
        why = json.loads(report.read_text()).get("why")
        if why:
            return why
    return summary(folder)


def summary(folder):
    lines = (folder / "run.log").read_text(errors="replace").splitlines()
    return " | ".join(line.strip() for line in lines[-4:])


def result(mutant, status, seconds, detail, folder):
    return {"number": mutant["number"], "change": mutant["change"], "status": status,
            "verdict": VERDICTS[status], "seconds": round(seconds), "detail": detail, "folder": str(folder)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="mutant numbers or folder names")
    parser.add_argument("--bad", action="store_true", help="run only the bad inputs, which must be refuted")
    parser.add_argument("--late", action="store_true", help="also the large acq_fft gating mutants")
    parser.add_argument("--claim", default="chip", help="the reset model of the wrappers: chip or held")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    data = tomllib.loads(DATA.read_text())
    settings, wrappers = data["settings"], data["wrapper"]
    if arguments.claim not in data["claim"]:
        sys.exit(f"no claim {arguments.claim}")
    claim = data["claim"][arguments.claim]
    mutants = [mutant for mutant in data["mutant"] if mutant.get("bad", False) == arguments.bad]
    if arguments.only:
        mutants = [mutant for mutant in mutants if str(mutant["number"]) in arguments.only or mutant.get("folder") in arguments.only]
    elif not arguments.late:
        mutants = [mutant for mutant in mutants if not mutant.get("late")]
    if not mutants:
        sys.exit("no mutant selected")
    build = Path(os.path.realpath(arguments.build)) / arguments.claim
    build.mkdir(parents=True, exist_ok=True)

    results, failures = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, 2)) as pool:
        futures = {pool.submit(prove, mutant, settings, claim, wrappers, data["prelude"]["text"], build): mutant for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            try:
                done = future.result()
            except CannotRun as error:
                failures.append(str(error))
                print(f"CANNOT RUN {error}", flush=True)
                continue
            results.append(done)
            print(f"{done['number']:>4} exit {done['status']} {done['verdict']:<15} {done['seconds']:>5} s  {done['change']}", flush=True)
            if done["status"] != 0:
                print(f"     {done['detail']}", flush=True)
    results.sort(key=lambda done: (done["number"], done["folder"]))
    (build / ("bad.json" if arguments.bad else "results.json")).write_text(json.dumps(results, indent=2) + "\n")

    if failures:
        sys.exit(2)
    if arguments.bad:
        missed = [done["number"] for done in results if done["status"] != 1]
        print("bad input refuted" if not missed else f"bad input not refuted: {missed}")
        sys.exit(1 if missed else 0)
    proved = sum(done["status"] == 0 for done in results)
    print(f"{proved} of {len(results)} mutants proved equivalent")
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
