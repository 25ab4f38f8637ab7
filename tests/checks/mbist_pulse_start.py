#!/usr/bin/env python3
"""Writes a bad copy of the BIST controller that takes its start as a one-cycle pulse on the
enable's rise, so that a rise while a stopped test winds down is lost."""
import argparse
from pathlib import Path

LEVEL = "assign start = mbist_en && !test_mode;"
PULSE = ("logic mbist_en_last;\n"
         "  always_ff @(posedge clk or negedge rst_n)\n"
         "    if (!rst_n) mbist_en_last <= 1'b0; else mbist_en_last <= mbist_en;\n"
         "  assign start = mbist_en && !mbist_en_last && !test_mode;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    text = args.source.read_text()
    if text.count(LEVEL) != 1:
        raise SystemExit(f"{args.source}: '{LEVEL}' found {text.count(LEVEL)} times")
    args.output.write_text(text.replace(LEVEL, PULSE))


if __name__ == "__main__":
    main()
