#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re

from check_layout_run import ROOT, fail, parasitics_note, run_layout_script

NAME = 'clock_slew'
MODES = ('func', 'shift', 'capture', 'mbist')
CORNERS = ('slow', 'typical', 'fast')


def written_limits(paths):
    """Lines of the constraint files that set a clock-path slew limit, comments and continuations taken apart."""
    found = []
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace('\\\n', ' ')
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split('#', 1)[0] if not line.lstrip().startswith('#') else ''
            if re.search(r'\bset_max_transition\b', code) and re.search(r'-clock_path\b', code):
                found.append('%s:%d' % (os.path.relpath(path, ROOT), number))
    return found


def main():
    parser = argparse.ArgumentParser(description='Slew at every pin of the clock trees against the constraints\' clock-path limit.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--sdc', default=os.path.join(ROOT, 'constraints', 'amur_acq.sdc'))
    parser.add_argument('--spef', action='append', default=[], metavar='CORNER=FILE')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    args = parser.parse_args()
    spefs = dict(entry.split('=', 1) for entry in args.spef)

    # WRITTEN LIMITS
    sdc = os.path.abspath(args.sdc)
    if not os.path.exists(sdc):
        fail(NAME, 'no constraints at %s' % sdc)
    files = sorted(set(glob.glob(os.path.join(os.path.dirname(sdc), '*.sdc')) + [sdc]))
    written = written_limits(files)

    # LIMITS AS RUN, THEN SLEWS
    # The constraints are read in every mode at the first corner. Slews are
    # read at every corner only where some mode sets a limit.
    limited_modes = []
    worst = None
    violations = []
    pins = 0
    notes = set()
    for mode in MODES:
        for corner in CORNERS:
            table = os.path.join(args.work, '%s_%s.tsv' % (mode, corner))
            if os.path.exists(table):
                os.remove(table)
            text = run_layout_script(NAME, args.tool, 'clock_slew.tcl', os.path.join(args.work, '%s_%s.log' % (mode, corner)), {
                'CHECK_DEF': os.path.abspath(args.def_file), 'CHECK_SDC': sdc, 'CHECK_SPEF': spefs.get(corner, ''),
                'CHECK_CORNER': corner, 'CHECK_OUTPUT': table, 'SIGNOFF_MODE': mode})
            if 'LIMITS none' in text.splitlines():
                break
            if not os.path.exists(table):
                fail(NAME, 'no slew table in %s mode at the %s corner' % (mode, corner))
            if mode not in limited_modes:
                limited_modes.append(mode)
            notes.add(parasitics_note(text))
            count = 0
            with open(table) as handle:
                for row in csv.DictReader(handle, delimiter='\t'):
                    count += 1
                    slew, limit = float(row['slew_ns']), float(row['limit_ns'])
                    margin = limit - slew
                    if worst is None or margin < worst[0]:
                        worst = (margin, slew, limit, mode, corner, row['pin'], row['cell'], row['edge'])
                    if slew > limit:
                        violations.append((mode, corner, row['pin'], row['cell'], row['edge'], slew, limit))
            if not count:
                fail(NAME, 'no clock pin read in %s mode at the %s corner' % (mode, corner))
            pins += count

    if not limited_modes:
        if written:
            fail(NAME, 'set_max_transition -clock_path written at %s but run in no mode' % ', '.join(written))
        print('PASS %s: the constraints set no clock-path slew limit (no set_max_transition -clock_path in %d files, '
              'none run in modes %s)' % (NAME, len(files), ' '.join(MODES)))
        return

    for mode, corner, pin, cell, edge, slew, limit in violations[:20]:
        print('over: %s %s %s (%s) %s %.3f ns > %.3f ns' % (mode, corner, pin, cell, edge, slew, limit))
    margin, slew, limit, mode, corner, pin, cell, edge = worst
    summary = ('worst %.3f ns against %.3f ns at %s (%s) %s, %s mode, %s corner; %d pin readings in modes %s; parasitics %s'
               % (slew, limit, pin, cell, edge, mode, corner, pins, ' '.join(limited_modes), ', '.join(sorted(notes))))
    if violations:
        print('FAIL %s: %d pins over the limit, %s' % (NAME, len(violations), summary))
        raise SystemExit(1)
    print('PASS %s: %s' % (NAME, summary))


if __name__ == '__main__':
    main()
