#!/usr/bin/env python3
import argparse
import os
import re

from check_layout_run import ROOT, fail, run_layout_script

NAME = 'handoff_sdc'
MODES = ('func', 'shift', 'capture', 'mbist')
CORNERS = ('slow', 'typical', 'fast')
TOLERANCE = 0.01             # of the sign-off constraints' worst slack
# A port delay against a register's clock pin, as write_sdc writes it.
REFERENCE = re.compile(r'^set_(?:input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].* '
                       r'-reference_pin \[get_pins \{([^}]+)\}\]')
# The parasitics of each corner, as sign-off times it: slow on maximum RC,
# fast on minimum RC, typical on nominal RC.
PARASITICS = {'slow': '_slow.spef', 'typical': '.spef', 'fast': '_fast.spef'}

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


def file_references(path):
    """{clock: set of reference pins} of the port delays in a constraint file."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = REFERENCE.search(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def session(work, label, corner, sdc, mode, handoff, top, tool, spef):
    settings = {'CHECK_CORNER': corner, 'CHECK_SDC': os.path.abspath(sdc), 'SIGNOFF_MODE': mode or '',
                'CHECK_NETLIST': os.path.join(handoff, top + '.v'), 'CHECK_SPEF': os.path.join(handoff, top + spef),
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
    references = {}
    for clock, pin in re.findall(r'^REFERENCE (\S+) (\S+)$', text, re.M):
        references.setdefault(clock, set()).add(pin)
    return {side: float(value) for side, value in slacks.items()}, warnings, references


def main():
    parser = argparse.ArgumentParser(description='Hand-off constraints: standing alone, matching every name, and giving the sign-off slacks.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--top', default='amur_acq_compact', help='cell name of the views')
    parser.add_argument('--sdc', default=os.path.join(ROOT, 'constraints', 'amur_acq.sdc'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--modes', default=' '.join(MODES))
    parser.add_argument('--corners', default=' '.join(CORNERS))
    parser.add_argument('--tool', default='openroad')
    parser.add_argument('--parasitics', choices=('corner', 'nominal'), default='corner',
                        help='time each file on its corner\'s SPEF (the check) or on the nominal one (for comparison)')
    parser.add_argument('--readings', action='store_true',
                        help='only time the hand-off files and print their worst slacks and references; judges nothing')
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
            spef = PARASITICS[corner] if args.parasitics == 'corner' else '.spef'
            found, warnings, _ = session(args.work, label, corner, sdc, None, handoff, args.top, args.tool, spef)
            problems += ['%s: %s' % (label, warning) for warning in warnings]
            written = file_references(sdc)
            if args.readings:
                rows.append('%-8s %-8s setup %9.4f  hold %9.4f ns  on %s  references %s'
                            % (mode, corner, found['setup'], found['hold'], args.top + spef,
                               ' '.join('%s %s' % (clock, ' '.join(sorted(pins))) for clock, pins in sorted(written.items()))))
                continue
            expected, _, chosen = session(args.work, label + '_signoff', corner, args.sdc, mode, handoff, args.top,
                                          args.tool, spef)

            # REFERENCE REGISTERS
            # Each clock's port delays count from the register that the
            # sign-off's own procedure takes in the same timer on the same
            # parasitics, so that a chip timer reaches the sign-off figure by
            # the same register and not by one of a like arrival.
            if written and not chosen:
                problems.append('%s: the sign-off constraints named no reference register in this timer' % label)
            for clock in sorted(set(written) | set(chosen)):
                mine, theirs = written.get(clock, set()), chosen.get(clock, set())
                if mine != theirs:
                    problems.append('%s: clock %s reference register %s in the file, %s in the sign-off constraints'
                                    % (label, clock, ' '.join(sorted(mine)) or 'none', ' '.join(sorted(theirs)) or 'none'))
                else:
                    rows.append('%-8s %-8s clock %s against %s in both' % (mode, corner, clock, ' '.join(sorted(mine))))
            for side in ('setup', 'hold'):
                gap = abs(found[side] - expected[side])
                rows.append('%-8s %-8s %-5s hand-off %9.4f  sign-off %9.4f  difference %.4f ns'
                            % (mode, corner, side, found[side], expected[side], gap))
                if gap > TOLERANCE * abs(expected[side]):
                    problems.append('%s %s slack %.4f ns against %.4f, more than %.0f%% apart'
                                    % (label, side, found[side], expected[side], TOLERANCE * 100))

    for row in rows:
        print(row)
    if args.readings:
        if problems:
            for problem in problems[:20]:
                print('  ' + problem)
            fail(NAME, '%d faults in the readings, first: %s' % (len(problems), problems[0]))
        print('READINGS %s: %d constraint files timed with %s on %s parasitics; nothing judged'
              % (NAME, len(rows), os.path.basename(args.tool), args.parasitics))
        return
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %d constraint files stand alone, match every name, count from the sign-off\'s reference registers'
          ' and give the sign-off worst slacks within %.0f%% on their corners\' parasitics'
          % (NAME, len(args.modes.split()) * len(args.corners.split()), TOLERANCE * 100))


if __name__ == '__main__':
    main()
