#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

from check_layout_run import ROOT, fail

NAME = 'handoff_bad'
LINKED = ('amur_acq.odb', 'amur_acq.def', 'amur_acq.v', 'amur_acq.spef')
VIEWS = {'gds': LINKED + ('amur_acq.gds',),
         'lef': ('amur_acq.lef', 'amur_acq.def'),
         'liberty': LINKED + ('amur_acq_slow.lib', 'amur_acq_fast.lib'),
         'sdc': LINKED + ('constraints/amur_acq_func_slow.sdc',),
         'spares': ('amur_acq_spares.csv',)}


def fresh(folder, handoff, names=LINKED):
    """A folder with links to the good views, so that only the bad one differs."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in names:
        os.symlink(os.path.join(handoff, name), os.path.join(folder, name))
    return folder


def expect_failure(label, command, fragment, work):
    """Runs one check on its bad input. It must exit non-zero with a FAIL line that names the fault."""
    log = os.path.join(work, label + '.log')
    with open(log, 'w') as handle:
        status = subprocess.call([sys.executable] + command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        text = handle.read()
    failed = status != 0 and re.search(r'^FAIL handoff_\w+:', text, re.M) and fragment in text
    lines = [line for line in text.splitlines() if line.startswith('FAIL') or fragment in line]
    print('%s: %s (%s)' % (label, 'failed as it must' if failed else 'DID NOT FAIL as it must', lines[:1]))
    return bool(failed)


# GDS

def bad_gds(args, handoff, work):
    # One SRAM left out of the merge: its cell is emptied.
    results = []
    folder = fresh(os.path.join(work, 'gds'), handoff)
    layout = db.Layout()
    layout.read(os.path.join(handoff, 'amur_acq.gds'))
    layout.cell('RM_IHPSG13_1P_64x64_c2_bm_bist').clear()
    layout.write(os.path.join(folder, 'amur_acq.gds'))
    results.append(expect_failure('gds_unmerged_sram', [
        'scripts/check_handoff_files.py', '--handoff', folder, '--gds', os.path.join(folder, 'amur_acq.gds'),
        '--final', args.final], "RM_IHPSG13_1P_64x64_c2_bm_bist differs from the kit's layout", work))
    return results


# LEF

def bad_lef(args, handoff, work):
    # The report valid pin moved 5 um north.
    results = []
    folder = fresh(os.path.join(work, 'lef'), handoff, ())
    with open(os.path.join(handoff, 'amur_acq.lef')) as handle:
        text = handle.read()
    start = text.index('  PIN rpt_valid\n')
    end = text.index('  END rpt_valid\n')

    def moved(match):
        values = [float(value) for value in match.group(1).split()]
        values[1] += 5.0
        values[3] += 5.0
        return 'RECT  %s ;' % ' '.join('%.3f' % value for value in values)
    text = text[:start] + re.sub(r'RECT\s+([-\d. ]+?)\s*;', moved, text[start:end]) + text[end:]
    with open(os.path.join(folder, 'amur_acq.lef'), 'w') as handle:
        handle.write(text)
    results.append(expect_failure('lef_moved_pin', [
        'scripts/check_handoff_lef.py', '--lef', os.path.join(folder, 'amur_acq.lef'),
        '--def', os.path.join(handoff, 'amur_acq.def'), '--config', args.config, '--work', folder],
        'pin rpt_valid:', work))
    return results


# LIBERTY

def bad_liberty(handoff, work):
    # The fast view written with the slow delays, as happens with several
    # corners in one session, and the slow view with a setup arc on rst_n.
    results = []
    folder = fresh(os.path.join(work, 'liberty'), handoff)
    with open(os.path.join(handoff, 'amur_acq_slow.lib')) as handle:
        slow = handle.read()
    with open(os.path.join(handoff, 'amur_acq_fast.lib')) as handle:
        fast = handle.read()
    header = fast[:fast.index('lu_table_template')]
    with open(os.path.join(folder, 'amur_acq_fast.lib'), 'w') as handle:
        handle.write(header + slow[slow.index('lu_table_template'):])
    arc = re.search(r'\n(\s*timing\(\) \{\s*related_pin : "smp_clk";\s*timing_type : setup_rising;.*?\n      \}\n)',
                    slow, re.S)
    reset = slow.index('pin("rst_n") {')
    body = slow.index('\n', slow.index('max_transition', reset))
    with open(os.path.join(folder, 'amur_acq_slow.lib'), 'w') as handle:
        handle.write(slow[:body + 1] + arc.group(1).replace('"smp_clk"', '"clk"') + slow[body + 1:])
    results.append(expect_failure('liberty_slow_delays_in_fast_view', [
        'scripts/check_handoff_liberty.py', '--handoff', folder, '--corners', 'fast', '--work', folder],
        'fast: rpt_', work))
    results.append(expect_failure('liberty_arc_on_reset', [
        'scripts/check_handoff_liberty.py', '--handoff', folder, '--corners', 'slow', '--work', folder],
        'asynchronous or test pin rst_n has arcs', work))
    return results


# CONSTRAINTS

def bad_constraints(handoff, work):
    # The sign-off command's procedures sourced, a pin that does not exist,
    # and a main clock 5% slower, each in a file of its own.
    results = []
    faults = {
        'source': ('source /opt/signoff/sdc.tcl\n', 'sources a file'),
        'unmatched': ('set_false_path -to [get_pins {u_no_such_register/D}]\n', 'not found'),
        'period': (None, 'more than 1% apart'),
    }
    with open(os.path.join(handoff, 'constraints', 'amur_acq_func_slow.sdc')) as handle:
        good = handle.read()
    for label, (line, fragment) in faults.items():
        folder = fresh(os.path.join(work, 'sdc_' + label), handoff)
        os.makedirs(os.path.join(folder, 'constraints'))
        if line:
            text = good + line
        else:
            text = re.sub(r'(create_clock -name clk -period )([\d.]+)',
                          lambda match: match.group(1) + '%.6f' % (float(match.group(2)) * 1.05), good)
        with open(os.path.join(folder, 'constraints', 'amur_acq_func_slow.sdc'), 'w') as handle:
            handle.write(text)
        results.append(expect_failure('sdc_' + label, [
            'scripts/check_handoff_sdc.py', '--handoff', folder, '--modes', 'func', '--corners', 'slow',
            '--work', folder], fragment, work))

    # PARASITICS
    # One driven net of the design left out of the hand-off SPEF. The spares'
    # open outputs have no net and are counted apart.
    with open(os.path.join(handoff, 'amur_acq.spef')) as handle:
        spef = handle.read()
    blocks = spef.split('\n*D_NET ')
    victim = next(number for number, block in enumerate(blocks[1:], 1)
                  if re.search(r'^\S+ \S+ O ', block.split('*CONN', 1)[1].split('*CAP', 1)[0], re.M))
    folder = fresh(os.path.join(work, 'sdc_spef_net_missing'), handoff,
                   tuple(name for name in LINKED if name != 'amur_acq.spef'))
    with open(os.path.join(folder, 'amur_acq.spef'), 'w') as handle:
        handle.write('\n*D_NET '.join(blocks[:victim] + blocks[victim + 1:]))
    os.symlink(os.path.join(handoff, 'constraints'), os.path.join(folder, 'constraints'))
    results.append(expect_failure('sdc_spef_net_missing', [
        'scripts/check_handoff_sdc.py', '--handoff', folder, '--modes', 'func', '--corners', 'slow',
        '--work', folder], '1 drivers without parasitics', work))
    return results


# SPARE MAP

def bad_spares(args, handoff, work):
    # A spare flop one site west of its place, and a gate left out of the map.
    results = []
    with open(os.path.join(handoff, 'amur_acq_spares.csv')) as handle:
        lines = handle.read().splitlines(True)
    flop = next(number for number, line in enumerate(lines) if ',sg13g2_sdfrbpq_' in line)
    fields = lines[flop].split(',')
    fields[2] = '%.3f' % (float(fields[2]) - 0.48)
    gate = next(number for number, line in enumerate(lines) if ',sg13g2_nand2_' in line)
    faults = {
        'spares_moved_flop': (lines[:flop] + [','.join(fields)] + lines[flop + 1:], '%s: x_um' % fields[0]),
        'spares_missing_gate': (lines[:gate] + lines[gate + 1:],
                                '%s is in the layout, not in the map' % lines[gate].split(',')[0]),
    }

    # A used spare of the fix marked free, and the map without its use column.
    if args.used:
        with open(args.used) as handle:
            taken = [line.split(',')[0] for line in handle.read().splitlines()[1:] if line.strip()]
        if lines[1].rstrip('\n').split(',')[-1] != 'use':
            fail(NAME, 'the spare map %s has no use column for the fix' % os.path.join(handoff, 'amur_acq_spares.csv'))
        marked = next((number for number, line in enumerate(lines) if line.split(',')[0] in taken and ' as ' not in line),
                      None)
        if marked is None:
            fail(NAME, 'no spare of %s in the spare map' % args.used)
        spare = lines[marked].split(',')[0]
        faults['spares_used_marked_free'] = (
            lines[:marked] + [lines[marked].rstrip('\n').rsplit(',', 1)[0] + ',\n'] + lines[marked + 1:],
            '%s is free in the map, but' % spare)
        faults['spares_use_column_dropped'] = (
            lines[:1] + [line.rstrip('\n').rsplit(',', 1)[0] + '\n' for line in lines[1:]],
            '%s is free in the map, but' % spare)

    for label, (text, fragment) in faults.items():
        folder = fresh(os.path.join(work, label), handoff, ())
        with open(os.path.join(folder, 'amur_acq_spares.csv'), 'w') as handle:
            handle.writelines(text)
        results.append(expect_failure(label, [
            'scripts/check_handoff_spares.py', '--map', os.path.join(folder, 'amur_acq_spares.csv'),
            '--def', os.path.join(args.final, 'amur_acq.def')], fragment, work))
    return results


def main():
    parser = argparse.ArgumentParser(description='Each hand-off check on a bad copy of its view, where it must fail.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--gds', default=os.path.join(ROOT, 'build', 'gds', 'amur_acq.gds'))
    parser.add_argument('--final', default=os.path.join(ROOT, 'build', 'final'))
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff', 'amur_acq.toml'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'handoff-bad'))
    parser.add_argument('--only', action='append', choices=sorted(VIEWS), help='the checks to run, all by default')
    parser.add_argument('--used', metavar='FILE', help="a fix's used_spares.csv: the spare map also fails with a used "
                        'spare marked free and without its use column')
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work)
    checks = set(args.only or VIEWS)
    if args.used and 'spares' not in checks:
        fail(NAME, '--used needs the spare map among the checks')
    for name in dict.fromkeys(name for check in VIEWS if check in checks for name in VIEWS[check]):
        if not os.path.exists(os.path.join(handoff, name)):
            fail(NAME, 'no view %s in %s' % (name, handoff))
    results = []
    if 'gds' in checks:
        results += bad_gds(args, handoff, work)
    if 'lef' in checks:
        results += bad_lef(args, handoff, work)
    if 'liberty' in checks:
        results += bad_liberty(handoff, work)
    if 'sdc' in checks:
        results += bad_constraints(handoff, work)
    if 'spares' in checks:
        results += bad_spares(args, handoff, work)

    if not all(results):
        fail(NAME, '%d of %d bad inputs passed their check' % (results.count(False), len(results)))
    print('PASS %s: every check failed on its %d bad inputs' % (NAME, len(results)))


if __name__ == '__main__':
    main()
