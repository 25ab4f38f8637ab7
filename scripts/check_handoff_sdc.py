#!/usr/bin/env python3
import argparse
import os
import re

from check_layout_run import ROOT, fail, run_layout_script

NAME = 'handoff_sdc'
MODES = ('func', 'shift', 'capture', 'mbist')
CORNERS = ('slow', 'typical', 'fast')
TOLERANCE = 0.01             # of the sign-off constraints' worst slack

# Anything that reaches outside the file: a sourced file, the sign-off
# command's procedures, the environment or a path.
OUTSIDE = [
    (r'^\s*source\b', 'sources a file'),
    (r'/opt/|signoff|at_mean_arrival|mean_clock_arrival', "names the sign-off command's procedures"),
    (r'\$(::)?env\b|\binfo\s+script\b', 'reads the environment or its own path'),
    (r'(^|[\s{"\[])/[\w.-]+/', 'names an absolute path'),
]


def standalone_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split('#', 1)[0] if line.lstrip().startswith('#') else line
            for pattern, reason in OUTSIDE:
                if re.search(pattern, code):
                    faults.append('line %d %s' % (number, reason))
    return faults


def session(work, label, corner, sdc, mode, handoff, top, tool):
    settings = {'CHECK_CORNER': corner, 'CHECK_SDC': os.path.abspath(sdc), 'SIGNOFF_MODE': mode or '',
                'CHECK_NETLIST': os.path.join(handoff, top + '.v'), 'CHECK_SPEF': os.path.join(handoff, top + '.spef'),
                'CHECK_CELL': top}
    text = run_layout_script(NAME, tool, 'handoff_slacks.tcl', os.path.join(work, '%s.log' % label), settings)
    reading = re.search(r'^CONSTRAINTS BEGIN$(.*?)^CONSTRAINTS END$', text, re.S | re.M)
    if not reading:
        fail(NAME, '%s: the constraints were not read to the end (log %s)' % (label, os.path.join(work, label + '.log')))
    warnings = [line.strip() for line in reading.group(1).splitlines() if re.search(r'WARNING|ERROR', line)]
    annotation = re.search(r'^ANNOTATION (\d+) (\d+)$', text, re.M)
    if not annotation:
        fail(NAME, '%s: no count of unannotated drivers in the log' % label)
    if annotation.group(1) != '0' or annotation.group(2) != '0':
        warnings.append('%s drivers without parasitics, %s partly without' % annotation.groups())
    slacks = dict(re.findall(r'^SLACK (setup|hold) (\S+)$', text, re.M))
    if set(slacks) != {'setup', 'hold'}:
        fail(NAME, '%s: no worst slacks in the log' % label)
    return {side: float(value) for side, value in slacks.items()}, warnings


def main():
    parser = argparse.ArgumentParser(description='Hand-off constraints: standing alone, matching every name, and giving the sign-off slacks.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--top', default='amur_acq_compact', help='cell name of the views')
    parser.add_argument('--sdc', default=os.path.join(ROOT, 'constraints', 'amur_acq.sdc'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--modes', default=' '.join(MODES))
    parser.add_argument('--corners', default=' '.join(CORNERS))
    parser.add_argument('--tool', default='openroad')
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)

    problems = []
    rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            sdc = os.path.join(handoff, 'constraints', '%s_%s_%s.sdc' % (args.top, mode, corner))
            if not os.path.exists(sdc):
                fail(NAME, 'no constraints at %s' % sdc)
            label = '%s_%s' % (mode, corner)
            problems += ['%s: %s' % (label, fault) for fault in standalone_faults(sdc)]

            # HAND-OFF AGAINST SIGN-OFF
            found, warnings = session(args.work, label, corner, sdc, None, handoff, args.top, args.tool)
            problems += ['%s: %s' % (label, warning) for warning in warnings]
            expected, _ = session(args.work, label + '_signoff', corner, args.sdc, mode, handoff, args.top, args.tool)
            for side in ('setup', 'hold'):
                gap = abs(found[side] - expected[side])
                rows.append('%-8s %-8s %-5s hand-off %9.4f  sign-off %9.4f  difference %.4f ns'
                            % (mode, corner, side, found[side], expected[side], gap))
                if gap > TOLERANCE * abs(expected[side]):
                    problems.append('%s %s slack %.4f ns against %.4f, more than %.0f%% apart'
                                    % (label, side, found[side], expected[side], TOLERANCE * 100))

    for row in rows:
        print(row)
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %d constraint files stand alone, match every name and give the sign-off worst slacks within %.0f%%'
          % (NAME, len(rows) // 2, TOLERANCE * 100))


if __name__ == '__main__':
    main()
