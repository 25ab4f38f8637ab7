#!/usr/bin/env python3

import argparse
import os
import re
import sys


def remove_outputs(text, ports):
    """Turn the named output ports into plain wires of the top module."""
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"netlist: no port {port}")
        kept = ", ".join(name for name in names if name != port)
        text = text[: match.start(2)] + kept + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"netlist: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job, with a copy of the netlist whose scan outputs are wires.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove", default="")
    parser.add_argument("--hold", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as netlist:
        text = remove_outputs(netlist.read(), arguments.remove.split())
    with open(os.path.join(arguments.folder, "in", "netlist.v"), "w", encoding="utf-8") as copy:
        copy.write(text)

    clocks = arguments.clocks.split()
    constants = dict(setting.split("=") for setting in arguments.hold.split())
    libraries = [os.path.realpath(path) for path in arguments.libs.split()]
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
    ]
    # With more than one clock the pulse guards cannot be kept, so glitches
    # and crossings are left to the crossing check of sign-off.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    with open(os.path.join(arguments.folder, "job.yaml"), "w", encoding="utf-8") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
