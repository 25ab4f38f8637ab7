#!/usr/bin/env python3
"""Writes a bad copy of the BIST controller whose entry phase lasts one cycle longer, so that
mbist_done rises one cycle later than the interface states."""
import argparse
from pathlib import Path

ENTRY = "wait_count <= 3'(ENTRY_CYCLES - 1);"
LONG = "wait_count <= 3'(ENTRY_CYCLES - 0);"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    text = args.source.read_text()
    if text.count(ENTRY) != 1:
        raise SystemExit(f"{args.source}: '{ENTRY}' found {text.count(ENTRY)} times")
    args.output.write_text(text.replace(ENTRY, LONG))


if __name__ == "__main__":
    main()
