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
VIEWS = ('names', 'gds', 'lef', 'liberty', 'sdc', 'spares', 'layout')


def fresh(folder, handoff, names=None):
    """A folder with links to the good views, so that only the bad one differs."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(handoff) if names is None else names:
        os.symlink(os.path.join(handoff, name), os.path.join(folder, name))
    return folder


def replace(folder, name, text):
    """The view written in place of its link."""
    path = os.path.join(folder, name)
    if os.path.islink(path):
        os.remove(path)
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def read(path):
    with open(path) as handle:
        return handle.read()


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


# NAMES

def names_command(args, folder, kinds):
    return ['scripts/check_handoff_names.py', '--handoff', folder, '--signed', args.signed, '--final', args.final,
            '--gds', args.gds, '--chains', args.chains, '--source-top', args.source_top, '--top', args.top,
            '--kinds', kinds]


def bad_names(args, handoff, work):
    # One shape of the top moved 0.1 um east in the renamed GDS, a pin moved
    # in the renamed LEF, one cell master changed in the netlist, one
    # capacitance changed in the SPEF, and views that keep the old name.
    results = []
    top = args.top

    folder = fresh(os.path.join(work, 'names_gds_shape_moved'), handoff)
    layout = db.Layout()
    layout.read(os.path.join(handoff, top + '.gds'))
    cell = layout.cell(top)
    shape = next(shape for index in layout.layer_indexes() for shape in cell.shapes(index).each())
    shape.transform(db.Trans(int(round(0.1 / layout.dbu)), 0))
    os.remove(os.path.join(folder, top + '.gds'))
    layout.write(os.path.join(folder, top + '.gds'))
    results.append(expect_failure('names_gds_shape_moved', names_command(args, folder, 'gds'),
                                  'only in %s (cell %s)' % (args.gds, args.source_top), work))

    folder = fresh(os.path.join(work, 'names_gds_old_top'), handoff)
    layout.cell(top).name = args.source_top
    os.remove(os.path.join(folder, top + '.gds'))
    layout.write(os.path.join(folder, top + '.gds'))
    results.append(expect_failure('names_gds_old_top', names_command(args, folder, 'gds'),
                                  "not %s alone" % top, work))

    folder = fresh(os.path.join(work, 'names_lef_pin_moved'), handoff)
    replace(folder, top + '.lef', moved_pin(read(os.path.join(handoff, top + '.lef')), 'rpt_valid'))
    results.append(expect_failure('names_lef_pin_moved', names_command(args, folder, 'lef'),
                                  'differs from %s.lef' % args.source_top, work))

    folder = fresh(os.path.join(work, 'names_netlist_master'), handoff)
    text = read(os.path.join(handoff, top + '.v'))
    cell = re.search(r'^(\s*)sg13g2_nand2_1 ', text, re.M)
    replace(folder, top + '.v', text[:cell.start()] + cell.group(1) + 'sg13g2_nand2_2 ' + text[cell.end():])
    results.append(expect_failure('names_netlist_master', names_command(args, folder, 'v'), 'sg13g2_nand2_2', work))

    folder = fresh(os.path.join(work, 'names_spef_capacitance'), handoff)
    text = read(os.path.join(handoff, top + '_slow.spef'))
    cap = re.search(r'^\*CAP\n\d+ \S+ ([\d.eE+-]+)$', text, re.M)
    value = '%g' % (float(cap.group(1)) * 1.5)
    replace(folder, top + '_slow.spef', text[:cap.start(1)] + value + text[cap.end(1):])
    results.append(expect_failure('names_spef_capacitance', names_command(args, folder, 'spef'),
                                  'differs from %s_slow.spef' % args.source_top, work))

    folder = fresh(os.path.join(work, 'names_liberty_old_cell'), handoff)
    text = read(os.path.join(handoff, top + '_fast.lib'))
    replace(folder, top + '_fast.lib', text.replace('  cell ("%s") {' % top, '  cell ("%s") {' % args.source_top, 1))
    results.append(expect_failure('names_liberty_old_cell', names_command(args, folder, 'lib'),
                                  'still names %s' % args.source_top, work))

    folder = fresh(os.path.join(work, 'names_sdc_old_design'), handoff, [name for name in os.listdir(handoff)
                                                                        if name != 'constraints'])
    os.makedirs(os.path.join(folder, 'constraints'))
    for name in os.listdir(os.path.join(handoff, 'constraints')):
        os.symlink(os.path.join(handoff, 'constraints', name), os.path.join(folder, 'constraints', name))
    name = os.path.join('constraints', '%s_shift_fast.sdc' % top)
    text = read(os.path.join(handoff, name))
    replace(folder, name, text.replace('current_design %s\n' % top, 'current_design %s\n' % args.source_top, 1))
    results.append(expect_failure('names_sdc_old_design', names_command(args, folder, 'sdc'),
                                  'still names %s' % args.source_top, work))
    return results


# GDS

def bad_gds(args, handoff, work):
    # One SRAM left out of the merge: its cell is emptied.
    results = []
    folder = fresh(os.path.join(work, 'gds'), handoff)
    layout = db.Layout()
    layout.read(os.path.join(handoff, args.top + '.gds'))
    layout.cell('RM_IHPSG13_1P_64x64_c2_bm_bist').clear()
    os.remove(os.path.join(folder, args.top + '.gds'))
    layout.write(os.path.join(folder, args.top + '.gds'))
    results.append(expect_failure('gds_unmerged_sram', [
        'scripts/check_handoff_files.py', '--handoff', folder, '--top', args.top],
        "RM_IHPSG13_1P_64x64_c2_bm_bist differs from the kit's layout", work))
    return results


# LEF

def moved_pin(text, pin):
    """The LEF with every shape of the pin 5 um north."""
    start = text.index('  PIN %s\n' % pin)
    end = text.index('  END %s\n' % pin)

    def moved(match):
        values = [float(value) for value in match.group(1).split()]
        values[1] += 5.0
        values[3] += 5.0
        return 'RECT  %s ;' % ' '.join('%.3f' % value for value in values)
    return text[:start] + re.sub(r'RECT\s+([-\d. ]+?)\s*;', moved, text[start:end]) + text[end:]


def bad_lef(args, handoff, work):
    # The report valid pin moved 5 um north.
    results = []
    folder = fresh(os.path.join(work, 'lef'), handoff, ())
    lef = replace(folder, args.top + '.lef', moved_pin(read(os.path.join(handoff, args.top + '.lef')), 'rpt_valid'))
    results.append(expect_failure('lef_moved_pin', [
        'scripts/check_handoff_lef.py', '--lef', lef, '--def', os.path.join(handoff, args.top + '.def'),
        '--config', args.config, '--top', args.top, '--work', folder], 'pin rpt_valid:', work))
    return results


# LIBERTY

def bad_liberty(args, handoff, work):
    # The fast view written with the slow delays, as happens with several
    # corners in one session, and the slow view with a setup arc on rst_n.
    results = []
    top = args.top
    folder = fresh(os.path.join(work, 'liberty'), handoff)
    slow = read(os.path.join(handoff, top + '_slow.lib'))
    fast = read(os.path.join(handoff, top + '_fast.lib'))
    header = fast[:fast.index('lu_table_template')]
    replace(folder, top + '_fast.lib', header + slow[slow.index('lu_table_template'):])
    arc = re.search(r'\n(\s*timing\(\) \{\s*related_pin : "smp_clk";\s*timing_type : setup_rising;.*?\n      \}\n)',
                    slow, re.S)
    reset = slow.index('pin("rst_n") {')
    body = slow.index('\n', slow.index('max_transition', reset))
    replace(folder, top + '_slow.lib', slow[:body + 1] + arc.group(1).replace('"smp_clk"', '"clk"') + slow[body + 1:])
    results.append(expect_failure('liberty_slow_delays_in_fast_view', [
        'scripts/check_handoff_liberty.py', '--handoff', folder, '--top', top, '--corners', 'fast', '--work', folder],
        'fast: rpt_', work))
    results.append(expect_failure('liberty_arc_on_reset', [
        'scripts/check_handoff_liberty.py', '--handoff', folder, '--top', top, '--corners', 'slow', '--work', folder],
        'asynchronous or test pin rst_n has arcs', work))

    # The slow view written on the nominal SPEF, as release 2.0 wrote it,
    # under the hand-off's cell name.
    folder = fresh(os.path.join(work, 'liberty_slow_on_nominal_spef'), handoff)
    nominal = read(args.nominal_slow)
    nominal, count = re.subn(r'^(library \()%s(_slow\) \{)$|^(  cell \(")%s("\) \{)$'
                             % (re.escape(args.source_top), re.escape(args.source_top)),
                             lambda match: (match.group(1) or match.group(3)) + top + (match.group(2) or match.group(4)),
                             nominal, flags=re.M)
    if count != 2:
        fail(NAME, '%s has %d name lines, 2 expected' % (args.nominal_slow, count))
    replace(folder, top + '_slow.lib', nominal)
    results.append(expect_failure('liberty_slow_on_nominal_spef', [
        'scripts/check_handoff_liberty.py', '--handoff', folder, '--top', top, '--corners', 'slow', '--work', folder],
        'slow: rpt_', work))
    return results


# CONSTRAINTS

def bad_constraints(args, handoff, work):
    # The sign-off command's procedures sourced, a pin that does not exist,
    # and a main clock 5% slower, each in a file of its own.
    results = []
    top = args.top
    name = '%s_func_slow.sdc' % top
    faults = {
        'source': ('source /opt/signoff/sdc.tcl\n', 'sources a file'),
        'unmatched': ('set_false_path -to [get_pins {u_no_such_register/D}]\n', 'not found'),
        'period': (None, 'more than 1% apart'),
    }
    good = read(os.path.join(handoff, 'constraints', name))
    links = [view for view in os.listdir(handoff) if view != 'constraints']
    for label, (line, fragment) in faults.items():
        folder = fresh(os.path.join(work, 'sdc_' + label), handoff, links)
        os.makedirs(os.path.join(folder, 'constraints'))
        if line:
            text = good + line
        else:
            text = re.sub(r'(create_clock -name clk -period )([\d.]+)',
                          lambda match: match.group(1) + '%.6f' % (float(match.group(2)) * 1.05), good)
        replace(folder, os.path.join('constraints', name), text)
        results.append(expect_failure('sdc_' + label, [
            'scripts/check_handoff_sdc.py', '--handoff', folder, '--top', top, '--modes', 'func', '--corners', 'slow',
            '--work', folder], fragment, work))

    # REFERENCE REGISTER
    # The shift file at slow with its port budgets counted from another
    # register of the same clock, the port's own launching register.
    name = '%s_shift_slow.sdc' % top
    good = read(os.path.join(handoff, 'constraints', name))
    pins = set(re.findall(r'-clock \[get_clocks \{clk\}\].* -reference_pin \[get_pins \{([^}]+)\}\]', good))
    if len(pins) != 1:
        fail(NAME, '%s has %d reference registers of clk, 1 expected' % (name, len(pins)))
    other = 'u_peak.rpt_valid$_DFF_PP0_/CLK'
    folder = fresh(os.path.join(work, 'sdc_other_reference'), handoff, links)
    os.makedirs(os.path.join(folder, 'constraints'))
    replace(folder, os.path.join('constraints', name),
            good.replace('[get_pins {%s}]' % pins.pop(), '[get_pins {%s}]' % other))
    results.append(expect_failure('sdc_other_reference', [
        'scripts/check_handoff_sdc.py', '--handoff', folder, '--top', top, '--modes', 'shift', '--corners', 'slow',
        '--work', folder], 'reference register %s in the file' % other, work))

    # PARASITICS
    # One driven net of the design left out of the slow corner's SPEF, which
    # the func file at slow is timed on. The spares' open outputs have no net
    # and are counted apart.
    blocks = read(os.path.join(handoff, top + '_slow.spef')).split('\n*D_NET ')
    victim = next(number for number, block in enumerate(blocks[1:], 1)
                  if re.search(r'^\S+ \S+ O ', block.split('*CONN', 1)[1].split('*CAP', 1)[0], re.M))
    folder = fresh(os.path.join(work, 'sdc_spef_net_missing'), handoff)
    replace(folder, top + '_slow.spef', '\n*D_NET '.join(blocks[:victim] + blocks[victim + 1:]))
    results.append(expect_failure('sdc_spef_net_missing', [
        'scripts/check_handoff_sdc.py', '--handoff', folder, '--top', top, '--modes', 'func', '--corners', 'slow',
        '--work', folder], '1 drivers without parasitics', work))
    return results


# SPARE MAP

def bad_spares(args, handoff, work):
    # A spare flop one site west of its place, a gate left out of the map, a
    # flop with another group's clock gate, a flop with a phase dropped, and a
    # group clocked by a gate that the phase table does not know.
    results = []
    name = args.top + '_spares.csv'
    lines = read(os.path.join(handoff, name)).splitlines(True)
    rows = [line.rstrip('\n').split(',') for line in lines]
    cells = [row[1] if len(row) > 8 else '' for row in rows]
    flop = next(number for number, cell in enumerate(cells) if cell.startswith('sg13g2_sdfrbpq_'))
    other = next(number for number, cell in enumerate(cells) if cell.startswith('sg13g2_sdfrbpq_')
                 and rows[number][7] != rows[flop][7])
    gate = next(number for number, cell in enumerate(cells) if cell.startswith('sg13g2_nand2_'))

    def changed(number, column, value):
        row = list(rows[number])
        row[column] = value
        return lines[:number] + [','.join(row) + '\n'] + lines[number + 1:]

    west = '%.3f' % (float(rows[flop][2]) - 0.48)
    phases = rows[flop][8].split()
    clocks = read(args.clocks)
    unknown = 'u_fft.u_spare_gate.u_cell'
    group = rows[flop][5]
    faults = {
        'spares_moved_flop': (changed(flop, 2, west), None, '%s: x_um' % rows[flop][0]),
        'spares_missing_gate': (lines[:gate] + lines[gate + 1:], None, '%s is in the layout, not in the map' % rows[gate][0]),
        'spares_wrong_clock_gate': (changed(flop, 7, rows[other][7]), None, '%s: clock gate %s in the map'
                                    % (rows[flop][0], rows[other][7])),
        'spares_phase_dropped': (changed(flop, 8, ' '.join(phases[1:])), None, '%s: phases' % rows[flop][0]),
        'spares_gate_without_phases': (
            [line if line.split(',')[5:6] != [group] or not line.split(',')[7] else
             ','.join(line.split(',')[:7] + [unknown, '']) + '\n' for line in lines],
            re.sub(r'^(spare_%s) \S+' % group, r'\1 ' + unknown, clocks, flags=re.M),
            'gate %s of %s has no phase entry' % (unknown, rows[flop][0])),
    }
    for label, (text, clock_text, fragment) in faults.items():
        folder = fresh(os.path.join(work, label), handoff, ())
        path = replace(folder, name, ''.join(text))
        clock_path = replace(folder, 'spare_clocks.txt', clock_text) if clock_text else args.clocks
        results.append(expect_failure(label, [
            'scripts/check_handoff_spares.py', '--map', path, '--def', os.path.join(handoff, args.top + '.def'),
            '--clocks', clock_path], fragment, work))
    return results


# LAYOUT VIEWS

def bad_layout(args, handoff, work):
    # One component of the DEF a site west of its place, and one shape of the
    # GDS moved 0.1 um east: each must differ from the released layout's manifest.
    results = []
    top = args.top
    folder = fresh(os.path.join(work, 'layout_def_moved'), handoff)
    text = read(os.path.join(handoff, top + '.def'))
    start = text.index('\nCOMPONENTS ')
    place = re.compile(r'\+ (PLACED|FIXED) \( (\d+) (\d+) \)').search(text, start)
    text = text[:place.start(2)] + str(int(place.group(2)) - 480) + text[place.end(2):]
    replace(folder, top + '.def', text)
    results.append(expect_failure('layout_def_moved', [
        'scripts/check_handoff_layout.py', '--handoff', folder, '--top', top, '--manifest', args.manifest],
        '%s.def differs' % top, work))

    folder = fresh(os.path.join(work, 'layout_gds_shape_moved'), handoff)
    layout = db.Layout()
    layout.read(os.path.join(handoff, top + '.gds'))
    cell = layout.cell(top)
    shape = next(shape for index in layout.layer_indexes() for shape in cell.shapes(index).each())
    shape.transform(db.Trans(int(round(0.1 / layout.dbu)), 0))
    os.remove(os.path.join(folder, top + '.gds'))
    layout.write(os.path.join(folder, top + '.gds'))
    results.append(expect_failure('layout_gds_shape_moved', [
        'scripts/check_handoff_layout.py', '--handoff', folder, '--top', top, '--manifest', args.manifest],
        '%s.gds differs' % top, work))
    return results


def main():
    parser = argparse.ArgumentParser(description='Each hand-off check on a bad copy of its view, where it must fail.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--signed', default=os.path.join(ROOT, 'build', 'handoff-signed'))
    parser.add_argument('--final', default=os.path.join(ROOT, 'build', 'final'))
    parser.add_argument('--gds', default=os.path.join(ROOT, 'build', 'gds', 'amur_acq.gds'))
    parser.add_argument('--chains', default=os.path.join(ROOT, 'build', 'final', 'scan_chains.txt'))
    parser.add_argument('--clocks', default=os.path.join(ROOT, 'build', 'place', 'spare_clocks.txt'))
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff', 'amur_acq_compact.toml'))
    parser.add_argument('--source-top', default='amur_acq')
    parser.add_argument('--top', default='amur_acq_compact')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'handoff-bad'))
    parser.add_argument('--nominal-slow', default=os.path.join(ROOT, 'build', 'handoff-nominal', 'amur_acq_slow.lib'),
                        help='the slow Liberty view written on the nominal SPEF, under the source top\'s name')
    parser.add_argument('--manifest', default=os.path.join(ROOT, 'runs', 'handoff-2.2-layout.sha256'))
    parser.add_argument('--only', action='append', choices=VIEWS, help='the checks to run, all by default')
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work)
    for path in (handoff, args.signed, args.gds, args.chains, args.clocks, args.config, args.nominal_slow, args.manifest):
        if not os.path.exists(path):
            fail(NAME, 'no %s' % path)
    checks = set(args.only or VIEWS)
    os.makedirs(work, exist_ok=True)
    results = []
    if 'names' in checks:
        results += bad_names(args, handoff, work)
    if 'gds' in checks:
        results += bad_gds(args, handoff, work)
    if 'lef' in checks:
        results += bad_lef(args, handoff, work)
    if 'liberty' in checks:
        results += bad_liberty(args, handoff, work)
    if 'sdc' in checks:
        results += bad_constraints(args, handoff, work)
    if 'spares' in checks:
        results += bad_spares(args, handoff, work)
    if 'layout' in checks:
        results += bad_layout(args, handoff, work)

    if not all(results):
        fail(NAME, '%d of %d bad inputs passed their check' % (results.count(False), len(results)))
    print('PASS %s: every check failed on its %d bad inputs' % (NAME, len(results)))


if __name__ == '__main__':
    main()
