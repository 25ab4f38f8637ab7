#!/usr/bin/env python3
"""Writes a bad copy of the BIST controller that takes a rise of the enable only in the cycle
of the rise, so that a rise while a stopped test winds down is lost."""
import argparse
from pathlib import Path

KEPT = "assign start = (rise || start_request) && !test_mode;"
PULSE = "assign start = rise && !test_mode;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    text = args.source.read_text()
    if text.count(KEPT) != 1:
        raise SystemExit(f"{args.source}: '{KEPT}' found {text.count(KEPT)} times")
    args.output.write_text(text.replace(KEPT, PULSE))


if __name__ == "__main__":
    main()
