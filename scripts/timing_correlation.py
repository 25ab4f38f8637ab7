#!/usr/bin/env python3
import argparse
import csv
import json
import os
import shutil
import subprocess
import sys

from check_layout_run import ROOT, run_layout_script

NAME = 'timing_correlation'
MODES = ('func', 'shift', 'capture', 'mbist')
CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
SIDES = ('setup', 'hold')
LIMIT_NS = 0.05
MACRO_PINS = ('A_CLK', 'B_CLK')


def fail(message):
    print('FAIL %s: %s' % (NAME, message))
    sys.exit(1)


def plain(pin):
    return pin.replace('\\', '')


def read_table(path, columns):
    """Rows of a tab-separated table whose header is exactly COLUMNS."""
    if not os.path.isfile(path):
        fail('no file %s' % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split('\t') != list(columns):
        fail('%s: header is not %s' % (path, '\t'.join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(columns):
            fail('%s:%d: cannot parse "%s"' % (path, number, line))
        rows.append(dict(zip(columns, fields)))
    return rows


def number(path, text):
    try:
        return float(text)
    except ValueError:
        fail('%s: "%s" is not a number' % (path, text))


def read_stage(folder):
    """{(mode, corner, side): slack} and {(pin, corner): arrival} of one stage's summaries."""
    path = os.path.join(folder, 'slacks.tsv')
    slacks = {}
    for row in read_table(path, ('mode', 'corner', 'setup_ns', 'hold_ns', 'setup_tns_ns', 'hold_tns_ns')):
        if row['mode'] not in MODES or row['corner'] not in CORNERS:
            fail('%s: unknown scene %s %s' % (path, row['mode'], row['corner']))
        for side in SIDES:
            slacks[(row['mode'], row['corner'], side)] = number(path, row['%s_ns' % side])
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner, 'setup') not in slacks:
                fail('%s: no %s %s' % (path, mode, corner))
    return slacks, read_arrivals(os.path.join(folder, 'macro_clocks.tsv'))


def read_arrivals(path):
    arrivals = {}
    for row in read_table(path, ('pin', 'corner', 'arrival_ns')):
        if row['corner'] not in CORNERS:
            fail('%s: unknown corner %s' % (path, row['corner']))
        arrivals[(plain(row['pin']), row['corner'])] = number(path, row['arrival_ns'])
    for corner in CORNERS:
        if not any(key[1] == corner for key in arrivals):
            fail('%s: no macro clock arrival at %s' % (path, corner))
    return arrivals


def read_signoff_slacks(folder):
    path = os.path.join(folder, 'report.json')
    if not os.path.isfile(path):
        fail('no file %s' % path)
    with open(path) as handle:
        try:
            figures = json.load(handle)['figures']
        except (ValueError, KeyError) as error:
            fail('%s: no figures (%s)' % (path, error))
    slacks = {}
    for mode in MODES:
        for corner, full in CORNERS.items():
            for side in SIDES:
                key = '%s_slack_%s_%s_ns' % (side, mode, full)
                if not isinstance(figures.get(key), (int, float)):
                    fail('%s: no figure %s' % (path, key))
                slacks[(mode, corner, side)] = float(figures[key])
    return slacks


def measure_signoff_arrivals(args, output):
    """Macro clock arrivals in func on sign-off's own SPEF files, one corner a session."""
    rows = []
    for corner, full in CORNERS.items():
        spef = os.path.join(args.signoff, 'parasitics', '%s.spef' % full)
        if not os.path.isfile(spef):
            fail('no file %s' % spef)
        table = os.path.join(args.work, 'arrivals_%s.tsv' % corner)
        if os.path.exists(table):
            os.remove(table)
        run_layout_script(NAME, args.tool, 'clock_arrivals.tcl', os.path.join(args.work, 'arrivals_%s.log' % corner), {
            'CHECK_DEF': os.path.abspath(args.def_file), 'CHECK_SPEF': os.path.abspath(spef), 'CHECK_CORNER': corner,
            'CHECK_OUTPUT': table, 'SIGNOFF_MODE': 'func'})
        if not os.path.isfile(table):
            fail('no arrival table at the %s corner' % corner)
        with open(table) as handle:
            for row in csv.DictReader(handle, delimiter='\t'):
                if row['role'] != 'macro' or row['pin'].rsplit('/', 1)[-1] not in MACRO_PINS:
                    continue
                if row['early_ns'] == '-' or row['late_ns'] == '-':
                    fail('%s: no arrival at %s' % (table, row['pin']))
                middle = (number(table, row['early_ns']) + number(table, row['late_ns'])) / 2
                rows.append('%s\t%s\t%.4f' % (plain(row['pin']), corner, middle))
    with open(output, 'w') as handle:
        handle.write('pin\tcorner\tarrival_ns\n' + '\n'.join(rows) + '\n')


def mark(values, limit):
    marks = []
    for label, value in (('eco', values[0]), ('final', values[1])):
        if abs(value - values[2]) > limit:
            marks.append('%s %+.3f' % (label, value - values[2]))
    if abs(values[0] - values[1]) > limit:
        marks.append('eco-final %+.3f' % (values[0] - values[1]))
    return ', '.join(marks)


def correlate(args):
    eco_slacks, eco_arrivals = read_stage(args.eco)
    final_slacks, final_arrivals = read_stage(args.final)
    signoff_slacks = read_signoff_slacks(args.signoff)
    if args.signoff_arrivals:
        signoff_arrivals = read_arrivals(args.signoff_arrivals)
    else:
        os.makedirs(args.work, exist_ok=True)
        path = os.path.join(args.work, 'signoff_macro_clocks.tsv')
        measure_signoff_arrivals(args, path)
        signoff_arrivals = read_arrivals(path)
    for label, arrivals in (('ECO', eco_arrivals), ('final', final_arrivals)):
        if set(arrivals) != set(signoff_arrivals):
            missing = sorted(set(signoff_arrivals) ^ set(arrivals))
            fail('%s and sign-off differ in their macro clock pins: %s' % (label, ' '.join('%s@%s' % key for key in missing[:4])))

    lines = ['%-8s %-5s %-6s %8s %8s %8s  %s' % ('mode', 'corner', 'check', 'eco', 'final', 'signoff', 'over %.2f ns' % args.limit)]
    marked = 0
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                key = (mode, corner, side)
                values = (eco_slacks[key], final_slacks[key], signoff_slacks[key])
                note = mark(values, args.limit)
                marked += bool(note)
                lines.append('%-8s %-5s %-6s %8.3f %8.3f %8.3f  %s' % (mode, corner, side, *values, note))
    lines.append('')
    lines.append('%-58s %-5s %8s %8s %8s  %s' % ('macro clock pin (func)', 'corner', 'eco', 'final', 'signoff', 'over %.2f ns' % args.limit))
    for pin, corner in sorted(signoff_arrivals, key=lambda key: (key[1] != 'slow', key[0])):
        key = (pin, corner)
        values = (eco_arrivals[key], final_arrivals[key], signoff_arrivals[key])
        note = mark(values, args.limit)
        marked += bool(note)
        lines.append('%-58s %-5s %8.3f %8.3f %8.3f  %s' % (pin, corner, *values, note))
    lines.append('')
    lines.append('%d rows with a difference over %.2f ns' % (marked, args.limit))
    text = '\n'.join(lines)
    print(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text + '\n')


# BAD INPUTS
def run_bad(args, work, eco, final, signoff, arrivals, fragment):
    command = [sys.executable, os.path.abspath(__file__), '--eco', eco, '--final', final, '--signoff', signoff,
               '--signoff-arrivals', arrivals, '--work', work]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = result.stdout
    caught = result.returncode == 1 and any(line.startswith('FAIL %s' % NAME) and fragment in line
                                            for line in text.splitlines())
    return caught, text.strip().splitlines()[-1] if text.strip() else '(no output)'


def bad_inputs(args):
    work = os.path.abspath(args.bad)
    arrivals = args.signoff_arrivals or os.path.join(os.path.abspath(args.work), 'signoff_macro_clocks.tsv')
    if not os.path.isfile(arrivals):
        fail('no sign-off arrivals at %s: run the correlation once first' % arrivals)
    if os.path.exists(work):
        shutil.rmtree(work)

    def copy_stage(name, source):
        folder = os.path.join(work, name)
        os.makedirs(folder)
        for file in ('slacks.tsv', 'macro_clocks.tsv'):
            path = os.path.join(source, file)
            if not os.path.isfile(path):
                fail('no file %s to copy' % path)
            shutil.copy(path, folder)
        return folder

    def edit(path, change):
        with open(path) as handle:
            lines = handle.read().splitlines()
        with open(path, 'w') as handle:
            handle.write('\n'.join(change(lines)) + '\n')

    faults = {}

    # A scene left out of the ECO stage's slacks.
    case = os.path.join(work, 'missing_scene')
    eco = copy_stage('missing_scene/eco', args.eco)
    edit(os.path.join(eco, 'slacks.tsv'), lambda lines: [line for line in lines if not line.startswith('shift\tfast')])
    faults['missing_scene'] = (case, eco, args.final, args.signoff, arrivals, 'no shift fast')

    # A line of the final stage's slacks cut short.
    case = os.path.join(work, 'short_line')
    final = copy_stage('short_line/final', args.final)
    edit(os.path.join(final, 'slacks.tsv'), lambda lines: lines[:3] + [lines[3].rsplit('\t', 1)[0]] + lines[4:])
    faults['short_line'] = (case, args.eco, final, args.signoff, arrivals, 'cannot parse')

    # A slack that is not a number.
    case = os.path.join(work, 'not_a_number')
    final = copy_stage('not_a_number/final', args.final)
    def spoil(lines):
        fields = lines[2].split('\t')
        fields[2] = 'n/a'
        return lines[:2] + ['\t'.join(fields)] + lines[3:]
    edit(os.path.join(final, 'slacks.tsv'), spoil)
    faults['not_a_number'] = (case, args.eco, final, args.signoff, arrivals, 'is not a number')

    # The final stage's macro clock table missing.
    case = os.path.join(work, 'missing_file')
    final = copy_stage('missing_file/final', args.final)
    os.remove(os.path.join(final, 'macro_clocks.tsv'))
    faults['missing_file'] = (case, args.eco, final, args.signoff, arrivals, 'no file')

    # A macro pin that the ECO stage did not time.
    case = os.path.join(work, 'missing_pin')
    eco = copy_stage('missing_pin/eco', args.eco)
    edit(os.path.join(eco, 'macro_clocks.tsv'), lambda lines: lines[:1] + lines[2:])
    faults['missing_pin'] = (case, eco, args.final, args.signoff, arrivals, 'differ in their macro clock pins')

    # A sign-off figure missing from report.json.
    case = os.path.join(work, 'missing_figure')
    signoff = os.path.join(case, 'signoff')
    os.makedirs(signoff)
    with open(os.path.join(args.signoff, 'report.json')) as handle:
        report = json.load(handle)
    del report['figures']['hold_slack_capture_fast_1p32V_m40C_ns']
    with open(os.path.join(signoff, 'report.json'), 'w') as handle:
        json.dump(report, handle)
    faults['missing_figure'] = (case, args.eco, args.final, signoff, arrivals, 'hold_slack_capture_fast')

    results = []
    for label, (case, eco, final, signoff, table, fragment) in faults.items():
        caught, last = run_bad(args, case, eco, final, signoff, table, fragment)
        print('%s %s: %s' % ('caught' if caught else 'MISSED', label, last))
        results.append(caught)
    if not all(results):
        fail('%d of %d bad inputs were read without the failure they should give' % (results.count(False), len(results)))
    print('PASS %s: the correlation failed on each of its %d bad inputs' % (NAME, len(results)))


def main():
    build = os.path.join(ROOT, 'build')
    parser = argparse.ArgumentParser(description='Worst slack of every mode and corner, and the macro clock arrivals, '
                                                 'in the ECO stage, the final stage and sign-off.')
    parser.add_argument('--eco', default=os.path.join(build, 'eco'))
    parser.add_argument('--final', default=os.path.join(build, 'final'))
    parser.add_argument('--signoff', default=os.path.join(build, 'signoff', 'amur_acq'), help='sign-off output folder')
    parser.add_argument('--def', dest='def_file', default=os.path.join(build, 'final', 'amur_acq.def'),
                        help='the layout that sign-off timed')
    parser.add_argument('--signoff-arrivals', help='macro clock arrivals of an earlier run, in place of new sessions')
    parser.add_argument('--work', default=os.path.join(build, 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    parser.add_argument('--limit', type=float, default=LIMIT_NS)
    parser.add_argument('-o', '--output')
    parser.add_argument('--bad', metavar='WORK', help='run on bad copies of the inputs in WORK, each of which must fail')
    args = parser.parse_args()
    if args.bad:
        bad_inputs(args)
    else:
        correlate(args)


if __name__ == '__main__':
    main()
