#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import acq_model as model  # noqa: E402

GROUP_BITS = (10, 8, 6, 4)
ANGLE_BITS = 14


def table(group_bits):
    residuals = np.arange(1 << (group_bits - 2))
    angles = residuals << (ANGLE_BITS - group_bits)
    if angles[-1] >= 1 << (ANGLE_BITS - 2):
        raise ValueError(f"group of {group_bits} bits leaves quadrant 0")
    cosine, sine = model.cordic(angles)
    return [[int(r), int(c), int(s)] for r, c, s in zip(residuals, cosine, sine)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bad-entry", type=int, nargs=2, metavar=("GROUP_BITS", "RESIDUAL"),
                        help="raise the sine of this one entry by one, which the bench must report")
    args = parser.parse_args()

    tables = {group_bits: table(group_bits) for group_bits in GROUP_BITS}

    # ONE WRONG ENTRY
    if args.bad_entry:
        group_bits, residual = args.bad_entry
        if group_bits not in tables or not 0 <= residual < len(tables[group_bits]):
            parser.error(f"no entry {residual} in a table of {group_bits} group bits")
        tables[group_bits][residual][2] += 1

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "table.txt", "w") as handle:
        for group_bits, entries in tables.items():
            for residual, cosine, sine in entries:
                handle.write(f"{group_bits} {residual} {cosine} {sine}\n")

    print(f"{sum(len(entries) for entries in tables.values())} entries in {len(tables)} tables")


if __name__ == "__main__":
    main()
