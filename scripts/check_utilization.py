#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

from check_layout_run import ROOT, fail

NAME = 'utilization'
TARGET_PCT = 65.0            # the compact outline of release 2.0
MINIMUM_PCT = 64.0           # on the final layout
TOLERANCE_PCT = 2.0          # percentage points above the target
NOT_CELLS = r'sg13g2_(fill|decap)_'


def lef_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {'class': None, 'area': None}
                elif macro and words[0] == 'CLASS' and masters[macro]['class'] is None:
                    masters[macro]['class'] = words[1]
                elif macro and words[0] == 'SIZE':
                    masters[macro]['area'] = float(words[1]) * float(words[3])
                elif words[0] == 'END' and len(words) == 2 and words[1] == macro:
                    macro = None
    return masters


def main():
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    parser = argparse.ArgumentParser(description='Standard cells and macros of a placed layout over its core.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--tolerance', type=float, default=TOLERANCE_PCT)
    parser.add_argument('--bad', metavar='FOLDER', help='run the check on a copy of the layout without its standard '
                        'cells, where it must fail')
    args = parser.parse_args()

    if args.bad:
        os.makedirs(args.bad, exist_ok=True)
        copy = os.path.join(args.bad, 'no_cells.def')
        with open(args.def_file) as source, open(copy, 'w') as target:
            for line in source:
                if not re.match(r'\s*-\s+\S+\s+sg13g2_', line):
                    target.write(line)
        status = subprocess.call([sys.executable, os.path.abspath(__file__), '--def', copy])
        if status == 0:
            print('FAIL %s: the check passed a layout without standard cells' % NAME)
            raise SystemExit(1)
        print('PASS %s: the check fails on a layout without standard cells, as it must' % NAME)
        return

    if not os.path.exists(args.def_file):
        fail(NAME, 'no layout at %s' % args.def_file)
    lefs = [os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')] + \
        sorted(glob.glob(os.path.join(kit, 'sg13g2_sram', 'lef', '*.lef')))
    masters = lef_masters(lefs)
    with open(args.def_file) as handle:
        text = handle.read()

    # CORE
    # The bounding box of the rows; each row is ( x y ) DO count BY 1 STEP pitch.
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    rows = re.findall(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M)
    if not units or not rows:
        fail(NAME, '%s has no units or no rows' % args.def_file)
    scale = float(units.group(1))
    site_height = {}
    for site in set(row[0] for row in rows):
        match = re.search(r'^SITE\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)' % re.escape(site),
                          open(os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')).read()
                          + open(os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_tech.lef')).read(), re.M | re.S)
        if not match:
            fail(NAME, 'no size for site %s' % site)
        site_height[site] = float(match.group(2)) * scale
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    top = max(int(row[2]) + site_height[row[0]] for row in rows)
    core_area = (right - left) * (top - bottom) / scale ** 2

    # CELLS AND MACROS
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail(NAME, '%s has no components' % args.def_file)
    cells = macros = 0.0
    counts = {'cells': 0, 'macros': 0, 'unplaced': 0}
    for name, master, rest in re.findall(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', section.group(1), re.M | re.S):
        if master not in masters or masters[master]['area'] is None:
            fail(NAME, 'no LEF size for %s (%s)' % (master, name))
        if not re.search(r'\+\s+(PLACED|FIXED|COVER)', rest):
            counts['unplaced'] += 1
        if masters[master]['class'] == 'BLOCK':
            macros += masters[master]['area']
            counts['macros'] += 1
        elif not re.match(NOT_CELLS, master):
            cells += masters[master]['area']
            counts['cells'] += 1
    if counts['unplaced']:
        fail(NAME, '%d components are not placed' % counts['unplaced'])

    utilization = 100 * (cells + macros) / core_area
    figure = ('%.2f%% (cells %.0f um2 in %d instances, macros %.0f um2 in %d, core %.0f um2), at least %.0f%%, '
              'target %.0f%% + %.1f' % (utilization, cells, counts['cells'], macros, counts['macros'], core_area,
                                        MINIMUM_PCT, TARGET_PCT, args.tolerance))
    if utilization < MINIMUM_PCT or utilization > TARGET_PCT + args.tolerance:
        print('FAIL %s: %s' % (NAME, figure))
        raise SystemExit(1)
    print('PASS %s: %s' % (NAME, figure))


if __name__ == '__main__':
    main()
