#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

# TopMetal2 drawing, and its wide-line spacing rule in um
LAYER = (134, 0)
WIDTH = 10.0
LENGTH = 200.0
GAP = 4.0


def write_pair(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('topmetal2_pair')
    index = layout.layer(*LAYER)
    scale = 1 / layout.dbu
    for bottom in (0.0, WIDTH + GAP):
        top.shapes(index).insert(db.Box(0, int(bottom * scale), int(LENGTH * scale), int((bottom + WIDTH) * scale)))
    layout.write(path)


def write_def_with_straps(source, path):
    """A copy of the DEF with two wide TopMetal2 stripes on the power net, GAP apart."""
    scale = 1000
    with open(source) as handle:
        text = handle.read()
    start = text.index('SPECIALNETS')
    routed = text.index('+ ROUTED ', start)
    y = 200 * scale
    straps = ''.join('%s TopMetal2 %d + SHAPE STRIPE ( %d %d ) ( %d %d )\n      '
                     % ('+ ROUTED' if number == 0 else 'NEW', WIDTH * scale, 100 * scale, y + offset,
                        (100 + LENGTH) * scale, y + offset)
                     for number, offset in enumerate((0, int((WIDTH + GAP) * scale))))
    text = text[:routed] + straps + 'NEW ' + text[routed + len('+ ROUTED '):]
    with open(path, 'w') as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description='Layouts with two wide TopMetal2 lines too close together.')
    parser.add_argument('--def', dest='def_file', required=True, help='layout to copy')
    parser.add_argument('--out', required=True, help='folder for topmetal2_pair.gds and topmetal2_straps.def')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_pair(os.path.join(args.out, 'topmetal2_pair.gds'))
    write_def_with_straps(args.def_file, os.path.join(args.out, 'topmetal2_straps.def'))


if __name__ == '__main__':
    main()
