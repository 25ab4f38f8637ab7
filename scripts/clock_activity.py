#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

NAME = 'clock_activity'
FLOP_CELL = re.compile(r'sg13g2_(sdf|df)\w*$')
LATCH_CELL = re.compile(r'sg13g2_dl(?!ygate)\w*$')
TREE_CELL = re.compile(r'sg13g2_(buf|inv|dlygate)\w*$')
GATE_CELL = 'sg13g2_slgcp_1'
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
FULL_RATE_TOLERANCE = 0.01

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def fail(message):
    print('FAIL %s: %s' % (NAME, message))
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith('\\') else name


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_activity(path):
    """Pin or port name to (toggles per second, static probability)."""
    activity = {}
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach '):
                closed = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail('%s:%d does not parse: %s' % (path, number, line[:120]))
            try:
                values = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail('%s:%d has no numbers: %s' % (path, number, line[:120]))
            activity[unescape(match.group(1))] = values

    # The file ends with the loop that applies the values, so a copy cut at
    # a line boundary is caught here.
    if not closed:
        fail('%s ends before the loop that applies it (cut short?)' % path)
    if not activity:
        fail('%s holds no activity' % path)
    return activity


def read_netlist(path):
    """Ports, and instance name to (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    ports = set()
    instances = {}
    for statement in text.split(';'):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ('module', 'endmodule', 'wire'):
            continue
        if words[0] == 'assign':
            fail('%s: the clock trace does not follow assign statements: %s' % (path, statement[:120]))
        if words[0] in ('input', 'output', 'inout'):
            ports.update(plain(name) for name in re.sub(r'\[[^\]]*\]', '', words[1]).replace(',', ' ').split())
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail('%s: statement does not parse: %s' % (path, statement[:120]))
        cell, instance, body = match.groups()
        pins = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(body + ' ')}
        # The spare groups' free diodes are the only cells left unconnected.
        if not pins and cell != 'sg13g2_antennanp':
            fail('%s: instance %s has no connections' % (path, plain(instance)))
        instances[plain(instance)] = (cell, pins)
    if not instances:
        fail('%s holds no instances' % path)
    return ports, instances


def read_power(path):
    """Instance name to (cell, total power in W)."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            fail('%s has no instance, cell and total_w columns' % path)
        total = header.index('total_w')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                power[fields[0]] = (fields[1], float(fields[total]))
            except (IndexError, ValueError):
                fail('%s:%d does not parse: %s' % (path, number, line.strip()[:120]))
    if not power:
        fail('%s holds no instances' % path)
    return power


def clock_source(net, drivers, ports):
    """The clock gate above a net through the tree's buffers and inverters, or what the trace stopped at."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return '(ungated, port %s)' % net if net in ports else '(ungated, undriven net %s)' % net
        instance, cell, pins = drivers[net]
        if cell == GATE_CELL:
            return re.sub(r'\.u_cell$', '', instance)
        if not TREE_CELL.match(cell):
            return '(ungated, %s)' % instance
        net = pins.get('A')
    fail('the clock tree loops at net %s' % net)


def measure(args):
    ports, instances = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    power = read_power(args.power)

    # CLOCK
    if args.clock not in activity:
        fail('clock %s not found in %s' % (args.clock, args.activity))
    if args.clock not in ports:
        fail('clock %s is no port of %s' % (args.clock, args.netlist))
    clock_rate = args.clock_rate or activity[args.clock][0]
    if clock_rate <= 0:
        fail('clock %s does not toggle' % args.clock)
    still_rate = clock_rate / 2 / args.cycles

    # NAMES IN ALL THREE FILES
    for name in activity:
        instance = name.rsplit('.', 1)[0] if '.' in name else None
        if instance is None and re.sub(r'\[\d+\]$', '', name) not in ports:
            fail('%s in the activity is no port of the netlist' % name)
        if instance is not None and instance not in instances:
            fail('%s in the activity has no instance %s in the netlist' % (name, instance))
    for instance, (cell, _) in instances.items():
        if instance not in power:
            fail('instance %s (%s) has no power in %s' % (instance, cell, args.power))
        if power[instance][0] != cell:
            fail('instance %s is %s in the netlist but %s in the power table' % (instance, cell, power[instance][0]))
    for instance, (cell, _) in power.items():
        if (FLOP_CELL.match(cell) or cell == GATE_CELL) and instance not in instances:
            fail('%s (%s) in the power table is not in the netlist' % (instance, cell))

    # FLOPS
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, cell, pins)
    cells = defaultdict(int)
    latches = defaultdict(int)
    flops = []
    for instance, (cell, pins) in sorted(instances.items()):
        if LATCH_CELL.match(cell):
            latches[cell] += 1
            continue
        if not FLOP_CELL.match(cell):
            continue
        cells[cell] += 1
        for pin in ('CLK', 'Q'):
            if instance + '.' + pin not in activity:
                fail('flop %s has no activity on %s' % (instance, pin))
        clocked = abs(activity[instance + '.CLK'][0] - clock_rate) <= FULL_RATE_TOLERANCE * clock_rate
        still = clocked and activity[instance + '.Q'][0] < still_rate
        levels = instance.split('.')[:-1][:2]
        unit = re.sub(r'\[\d+\]', '[*]', '.'.join(levels)) if levels else '(top)'
        if instance.startswith('spare_'):
            unit = '(spare cells)'
        flops.append((unit, clock_source(pins.get('CLK'), drivers, ports), clocked, still, power[instance][1]))
    if not flops:
        fail('no flop in %s' % args.netlist)

    # REPORT
    lines = [
        'activity  %s' % args.activity,
        'power     %s' % args.power,
        'netlist   %s' % args.netlist,
        'clock %s at %.6g toggles/s (%.3f MHz), full rate within %.0f%%'
        % (args.clock, clock_rate, clock_rate / 2e6, 100 * FULL_RATE_TOLERANCE),
        'still: Q below %.6g toggles/s, less than one change in %d cycles' % (still_rate, args.cycles),
        'flops: %s' % ', '.join('%s %d' % item for item in sorted(cells.items())),
        'latches left out: %s' % (', '.join('%s %d' % item for item in sorted(latches.items())) or 'none'),
    ]
    for title, key in (('unit', 0), ('clock gate', 1)):
        groups = defaultdict(lambda: [0, 0, 0, 0.0])
        for flop in flops:
            for name in (flop[key], 'total'):
                group = groups[name]
                group[0] += flop[3]
                group[1] += flop[2]
                group[2] += 1
                group[3] += flop[4] if flop[3] else 0.0
        width = max(len(name) for name in groups)
        lines += ['', 'BY %s' % title.upper(),
                  '%-*s %7s %7s %7s %9s' % (width, title, 'still', 'clocked', 'all', 'still mW')]
        for name in sorted(groups, key=lambda name: (name == 'total', name)):
            still, clocked, count, watts = groups[name]
            lines.append('%-*s %7d %7d %7d %9.3f' % (width, name, still, clocked, count, watts * 1e3))
    report = '\n'.join(lines) + '\n'
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, 'w') as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)
    still, clocked, count, watts = groups['total']
    spare_still = sum(flop[3] for flop in flops if flop[0] == '(spare cells)')
    summary = ('%d of %d flops clocked at the full rate hold still (%d flops in all), %.3f mW; '
               '%d of the still flops are spare cells' % (still, clocked, count, watts * 1e3, spare_still))
    if args.limit is not None:
        if still - spare_still > args.limit:
            fail('%s; %d of the design, over %d' % (summary, still - spare_still, args.limit))
        print('PASS %s: %s; %d of the design, at most %d' % (NAME, summary, still - spare_still, args.limit))
    else:
        print('%s: %s' % (NAME, summary))


def expect_failure(label, command, fragment, work):
    """Runs the measurement on one bad copy. It must exit non-zero with a FAIL line that names the fault."""
    log = os.path.join(work, label + '.log')
    with open(log, 'w') as handle:
        status = subprocess.call([sys.executable, os.path.abspath(__file__)] + command,
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    failed = status != 0 and re.search(r'^FAIL %s:.*%s' % (NAME, re.escape(fragment)), text, re.M)
    lines = [line for line in text.splitlines() if line.startswith('FAIL')]
    print('%s: %s (%s)' % (label, 'failed as it must' if failed else 'DID NOT FAIL as it must', lines[:1]))
    return bool(failed)


def bad_inputs(args, work):
    """Each fault in a copy of the good inputs, where the measurement must fail."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(args.activity) as handle:
        text = handle.read()
    match = re.search(r'^set "::so::activity\(([^)]*\\\$_DFF\w*)\.Q\)"', text, re.M)
    if not match:
        fail('no flop output in %s to rename' % args.activity)
    flop = match.group(1)

    # ACTIVITY
    faults = {
        'cut_mid_line': (text[:len(text) // 2], 'does not parse'),
        'cut_at_line': (text[:text.index('\n', len(text) // 2) + 1], 'cut short'),
        'renamed_flop': (text.replace('(%s.' % flop, '(%s_renamed.' % flop), 'in the netlist'),
        'no_clock': (re.sub(r'^set "::so::activity\(%s\)".*\n' % re.escape(args.clock), '', text, flags=re.M),
                     'clock %s not found' % args.clock),
    }
    results = []
    for label, (bad, fragment) in faults.items():
        path = os.path.join(work, label + '.tcl')
        with open(path, 'w') as handle:
            handle.write(bad)
        results.append(expect_failure(label, ['--activity', path, '--power', args.power, '--netlist', args.netlist,
                                              '-o', os.path.join(work, label + '.txt')], fragment, work))

    # POWER TABLE AND NETLIST
    with open(args.power) as handle:
        rows = handle.readlines()
    name = unescape(flop)
    path = os.path.join(work, 'instances.tsv')
    with open(path, 'w') as handle:
        handle.writelines(row for row in rows if not row.startswith(name + '\t'))
    results.append(expect_failure('power_missing_flop', ['--activity', args.activity, '--power', path,
                                                         '--netlist', args.netlist], 'has no power', work))
    results.append(expect_failure('no_netlist', ['--activity', args.activity, '--power', args.power,
                                                 '--netlist', os.path.join(work, 'final.v')], 'no netlist', work))
    results.append(expect_failure('limit_under_count', ['--activity', args.activity, '--power', args.power,
                                                        '--netlist', args.netlist, '--limit', '0'], 'over 0', work))
    if not all(results):
        fail('%d of %d bad inputs were measured without a failure' % (results.count(False), len(results)))
    print('PASS %s: the measurement failed on each of its %d bad inputs' % (NAME, len(results)))


def main():
    parser = argparse.ArgumentParser(description='Flops clocked at the full rate whose output holds still '
                                                 'in the activity window, by unit and by clock gate.')
    parser.add_argument('--signoff', help='sign-off output folder holding activity/, power/ and layout/')
    parser.add_argument('--activity')
    parser.add_argument('--power')
    parser.add_argument('--netlist')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--clock-rate', type=float, help='clock toggles per second (default: from the activity)')
    parser.add_argument('--cycles', type=int, default=1024, help='still means fewer Q changes than one in this many')
    parser.add_argument('--limit', type=int, help="fail where more of the design's flops than this hold still")
    parser.add_argument('-o', '--output')
    parser.add_argument('--bad', metavar='WORK', help='run on bad copies of the inputs in WORK, each of which must fail')
    args = parser.parse_args()

    defaults = {'activity': 'activity/activity.tcl', 'power': 'power/instances.tsv', 'netlist': 'layout/final.v'}
    for name, relative in defaults.items():
        if getattr(args, name) is None:
            if args.signoff is None:
                fail('give --signoff or --%s' % name)
            setattr(args, name, os.path.join(args.signoff, relative))
        if not os.path.isfile(getattr(args, name)):
            fail('no %s at %s' % (name, getattr(args, name)))
    if args.cycles < 1:
        fail('--cycles must be positive')

    if args.bad:
        bad_inputs(args, os.path.abspath(args.bad))
    else:
        measure(args)


if __name__ == '__main__':
    main()
