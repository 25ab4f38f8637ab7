#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys

from check_layout_run import ROOT, fail

NAME = 'spares'
MAX_TIE_LOADS = 8                  # the library's fanout limit for a tie cell
FILLER = re.compile(r'sg13g2_(fill|decap)_')
TIE = re.compile(r'sg13g2_tielo$')
DIODE = re.compile(r'sg13g2_antennanp$')
FLOP = re.compile(r'sg13g2_s?df\w+$')
LATCH = re.compile(r'sg13g2_dl[hl]\w+$')
CLOCK_GATE = re.compile(r'sg13g2_slgcp_\d+$')
TREE_CELL = re.compile(r'sg13g2_(buf|dlygate4sd\d|inv)_\d+$')
STAGGER_ROOT = re.compile(r'u_stagger\.g_root\[(\d+)\]\.u_mux\.u_cell$')
SPARE = re.compile(r'spare_(g\d+)_')
ORIENTATION = {'R0': 'N', 'MX': 'FS'}
ROTATED = ('E', 'W', 'FE', 'FW')
SHOWN = 30                         # fault lines printed before the verdict
USED_COLUMNS = ['instance', 'master', 'group', 'use', 'new_name']
TIED_DATA_PINS = {'sg13g2_mux2_1': {'A0'}}   # inputs that a used spare may leave on its tie


def unescape(name):
    return name.replace('\\', '')


# LEF

def read_masters(paths):
    """Class, size and signal pins of every master: {master: {'class', 'size', 'pins': {pin: direction}}}."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {'class': None, 'size': None, 'pins': {}}
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and masters[macro]['class'] is None and pin is None:
                    masters[macro]['class'] = words[1]
                elif words[0] == 'SIZE' and pin is None:
                    masters[macro]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                    masters[macro]['pins'][pin] = None
                elif pin and words[0] == 'DIRECTION':
                    masters[macro]['pins'][pin] = words[1]
                elif pin and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
                    del masters[macro]['pins'][pin]
                    pin = None
                elif words[0] == 'END' and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


def lef_files(kit):
    return [os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')] + \
        sorted(glob.glob(os.path.join(kit, 'sg13g2_sram', 'lef', '*.lef')))


# DEF

class Layout:
    def __init__(self, path, check=NAME):
        self.path = path
        self.check = check
        self.units = None
        self.components = {}           # name: (master, status, x, y, orientation)
        self.nets = {}                 # name: [(instance, pin)], 'PIN' for a port
        self.net_of = {}
        self.read()

    def unparsed(self, number, line):
        fail(self.check, '%s line %d does not parse: %s' % (self.path, number, line.strip()[:120]))

    def read(self):
        declared = {}
        section = None
        entry = None                   # component text, or the name of the net being read
        connecting = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    if line.startswith('UNITS DISTANCE MICRONS'):
                        self.units = int(line.split()[3])
                    elif line.startswith(('COMPONENTS ', 'NETS ')):
                        section = line.split()[0]
                        declared[section] = int(line.split()[1])
                    continue
                if line.startswith('END %s' % section):
                    if entry is not None:
                        self.unparsed(number, line)
                    section = None
                    continue

                # COMPONENTS
                # One entry a line as written by the layout tool; a wrapped
                # entry is joined up to its semicolon.
                if section == 'COMPONENTS':
                    text = line.strip() if entry is None else entry + ' ' + line.strip()
                    if not text.endswith(';'):
                        entry = text
                        continue
                    entry = None
                    match = re.match(r'- (\S+) (\S+)\s*(.*);$', text)
                    if not match:
                        self.unparsed(number, line)
                    place = re.search(r'\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?',
                                      match.group(3))
                    if place and place.group(2) is not None:
                        self.components[unescape(match.group(1))] = (
                            match.group(2), place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
                    else:
                        self.components[unescape(match.group(1))] = (match.group(2), 'UNPLACED', None, None, None)
                    continue

                # NETS
                # The connections come first, then attributes and wiring
                # from the first plus sign up to the semicolon.
                stripped = line.strip()
                if entry is None:
                    words = stripped.split()
                    if len(words) < 2 or words[0] != '-':
                        self.unparsed(number, line)
                    entry = unescape(words[1])
                    self.nets[entry] = []
                    words = words[2:]
                    connecting = True
                elif connecting:
                    words = stripped.split()
                else:
                    if not stripped.startswith(('+', 'NEW')):
                        self.unparsed(number, line)
                    if stripped.endswith(';'):
                        entry = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                        terminal = (unescape(words[index + 1]), words[index + 2])
                        self.nets[entry].append(terminal)
                        self.net_of[terminal] = entry
                        index += 4
                    elif word == '+':
                        connecting = False
                        break
                    elif word == ';' and index == len(words) - 1:
                        entry = None
                        break
                    else:
                        self.unparsed(number, line)
                if entry is not None and not connecting and stripped.endswith(';'):
                    entry = None

        if section is not None:
            fail(self.check, '%s ends inside its %s' % (self.path, section))
        if self.units is None:
            fail(self.check, '%s has no units' % self.path)
        for section, store in (('COMPONENTS', self.components), ('NETS', self.nets)):
            if section not in declared:
                fail(self.check, '%s has no %s' % (self.path, section))
            if declared[section] != len(store) or not store:
                fail(self.check, '%s declares %d %s and holds %d' % (self.path, declared[section], section.lower(), len(store)))


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        for name, (master, *_rest) in layout.components.items():
            if master not in masters:
                fail(NAME, 'no LEF for %s (%s)' % (master, name))
        for net, terminals in layout.nets.items():
            for instance, pin in terminals:
                if instance != 'PIN' and instance not in layout.components:
                    fail(NAME, 'net %s names %s/%s, which is no component' % (net, instance, pin))

    def master(self, instance):
        return self.layout.components[instance][0]

    def direction(self, instance, pin):
        if instance == 'PIN':
            return 'PORT'
        return self.masters[self.master(instance)]['pins'].get(pin)

    def driver(self, net):
        """The one cell output on the net, else a port; None where two cells drive it."""
        terminals = self.layout.nets.get(net, [])
        drivers = [terminal for terminal in terminals if self.direction(*terminal) == 'OUTPUT']
        if not drivers:
            drivers = [terminal for terminal in terminals if terminal[0] == 'PIN'][:1]
        return drivers[0] if len(drivers) == 1 else None

    def others(self, net, terminal):
        return [other for other in self.layout.nets.get(net, []) if other != terminal]

    def clock_pin(self, instance, pin):
        if instance == 'PIN':
            return False
        master = self.master(instance)
        if FLOP.match(master):
            return pin == 'CLK'
        if LATCH.match(master):
            return pin in ('GATE', 'GATE_N')
        if self.masters[master]['class'] == 'BLOCK':
            return pin.endswith('CLK')
        return False


# CHECKS

def read_clocks(path, groups):
    if not os.path.exists(path):
        fail(NAME, 'no spare clock list at %s' % path)
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            match = re.match(r'spare_(g\d+)$', words[0])
            if len(words) != 5 or not match or not re.match(r'[0-3]$', words[3]):
                fail(NAME, '%s line %d does not parse: %s' % (path, number, line.strip()))
            if match.group(1) not in groups or match.group(1) in clocks:
                fail(NAME, '%s line %d: group %s unknown or repeated' % (path, number, match.group(1)))
            clocks[match.group(1)] = {'gate': unescape(words[1]), 'net': unescape(words[2]), 'group': int(words[3])}
    missing = sorted(set(groups) - set(clocks))
    if missing:
        fail(NAME, '%s has no line for %d groups, the first %s' % (path, len(missing), missing[0]))
    return clocks


def read_used(path, expected):
    """Spares taken by a fix: {instance: {'master', 'group', 'use', 'name'}}, name being the one in its layout."""
    if not os.path.exists(path):
        fail(NAME, 'no used spare list at %s' % path)
    used = {}
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != USED_COLUMNS:
            fail(NAME, '%s has the header %s, not %s' % (path, header, USED_COLUMNS))
        for row in reader:
            if not row:
                continue
            if len(row) != len(USED_COLUMNS) or not all(row):
                fail(NAME, '%s line %d does not parse: %s' % (path, reader.line_num, ','.join(row)))
            instance, master, group, use, name = row
            if instance not in expected or instance in used:
                fail(NAME, '%s line %d: spare %s unknown or repeated' % (path, reader.line_num, instance))
            if (master, group) != (expected[instance]['master'], expected[instance]['group']):
                fail(NAME, '%s line %d: %s is %s of group %s in the floorplan, not %s of %s'
                     % (path, reader.line_num, instance, expected[instance]['master'], expected[instance]['group'],
                        master, group))
            if name != instance and (SPARE.match(name) or name in expected):
                fail(NAME, '%s line %d: %s is renamed %s, which is a spare name' % (path, reader.line_num, instance, name))
            used[instance] = {'master': master, 'group': group, 'use': use, 'name': name}
    if not used:
        fail(NAME, '%s lists no spares' % path)
    names = [entry['name'] for entry in used.values()]
    if len(set(names)) != len(names):
        fail(NAME, '%s gives two spares the same name' % path)
    return used


def check_places(layout, expected, faults, used, located, label):
    """Every spare present, fixed, of its master, at its floorplan place; nothing else named spare_."""
    for name, cell in expected.items():
        if located[name] not in layout.components:
            if located[name] != name and name in layout.components:
                faults.append('used spare %s keeps its name, the list renames it %s' % (name, located[name]))
            else:
                faults.append('missing %sspare %s (%s)' % ('used ' if name in used else '', label(name), cell['master']))
            continue
        if located[name] != name and name in layout.components:
            faults.append('used spare %s is in the layout under its old name as well' % label(name))
        master, status, x, y, orientation = layout.components[located[name]]
        if master != cell['master']:
            faults.append('spare %s is %s, the floorplan placed %s' % (label(name), master, cell['master']))
        if status != 'FIXED':
            faults.append('spare %s is %s, not FIXED' % (label(name), status))
        want = (round(cell['x'] * layout.units), round(cell['y'] * layout.units), ORIENTATION[cell['orient']])
        if (x, y, orientation) != want:
            faults.append('spare %s moved to (%s %s) %s, the floorplan has (%d %d) %s'
                          % ((label(name), x, y, orientation) + want))
    extra = sorted(name for name in layout.components if name.startswith('spare_') and name not in expected)
    for name in extra:
        faults.append('extra component %s named as a spare' % name)


def check_pins(design, expected, faults, used, located, label):
    """Ties drive their own group's spares only, inputs sit on ties, outputs and diodes are open.
    A used spare drives its outputs, and its inputs are on logic nets, save those the fix may leave tied."""
    layout = design.layout
    spare_of = {located[name]: name for name in expected}
    ties = {}
    for name, cell in expected.items():
        if name in used or name not in layout.components or not TIE.match(layout.components[name][0]):
            continue
        net = layout.net_of.get((name, 'L_LO'))
        if net is None:
            faults.append('tie %s drives no net' % name)
            continue
        if design.driver(net) != (name, 'L_LO'):
            faults.append('tie net %s has another driver than %s' % (net, name))
        loads = design.others(net, (name, 'L_LO'))
        if len(loads) > MAX_TIE_LOADS:
            faults.append('tie net %s has %d loads, at most %d' % (net, len(loads), MAX_TIE_LOADS))
        strangers = [load for load in loads if load[0] == 'PIN' or load[0] not in spare_of or
                     not spare_of[load[0]].startswith('spare_%s_' % cell['group'])]
        for load in strangers:
            faults.append('tie net %s of group %s reaches %s/%s' % (net, cell['group'], load[0], load[1]))
        ties[net] = cell['group']

    # FREE SPARES
    for name, cell in expected.items():
        if name in used or name not in layout.components or layout.components[name][0] != cell['master']:
            continue
        master = cell['master']
        if TIE.match(master):
            continue
        for pin, direction in sorted(design.masters[master]['pins'].items()):
            net = layout.net_of.get((name, pin))
            if DIODE.match(master) or direction == 'OUTPUT':
                others = design.others(net, (name, pin)) if net else []
                if others:
                    kind = 'diode' if DIODE.match(master) else 'output'
                    faults.append('%s %s/%s is on net %s with %s/%s' % (kind, name, pin, net, others[0][0], others[0][1]))
            elif FLOP.match(master) and pin == 'CLK':
                continue
            elif net is None:
                faults.append('input %s/%s is open' % (name, pin))
            elif ties.get(net) != cell['group']:
                faults.append('input %s/%s is on net %s, not a tie of group %s' % (name, pin, net, cell['group']))

    # USED SPARES
    report = []
    for name, cell in sorted(used.items(), key=lambda item: (item[1]['group'], item[0])):
        instance = located[name]
        master = cell['master']
        tied = []
        if instance in layout.components and layout.components[instance][0] == master:
            problems = []
            driven = 0
            inputs = 0
            for pin, direction in sorted(design.masters[master]['pins'].items()):
                net = layout.net_of.get((instance, pin))
                if DIODE.match(master) or direction == 'OUTPUT':
                    if net and design.others(net, (instance, pin)):
                        driven += 1
                    else:
                        problems.append('output %s/%s of a used spare is open' % (instance, pin))
                    continue
                if FLOP.match(master) and pin == 'CLK':
                    continue
                inputs += 1
                if net is None:
                    problems.append('input %s/%s of a used spare is open' % (instance, pin))
                elif net in ties:
                    tied.append(pin)
                    if pin not in TIED_DATA_PINS.get(master, ()) or ties[net] != cell['group']:
                        problems.append('input %s/%s of a used spare is on tie net %s' % (instance, pin, net))
                elif design.driver(net) is None:
                    problems.append('input %s/%s of a used spare is on net %s, which has no single driver'
                                    % (instance, pin, net))
            if not driven and len(tied) == inputs:
                faults.append('listed spare %s is unused, its inputs on ties and its outputs open' % label(name))
            else:
                faults.extend(problems)
        report.append((instance, master, cell['group'], cell['use'],
                       ', '.join(item for item in ('was %s' % name if instance != name else '',
                                                   '%s on a tie' % '/'.join(tied) if tied else '') if item)))
    return len(ties), report


def gate_group(design, gate, cache):
    """Shift group of a clock gate, traced back through gates, muxes and buffers to a stagger root."""
    if gate in cache:
        return cache[gate]
    instance, pin = gate, 'CLK'
    for _ in range(100):
        net = design.layout.net_of.get((instance, pin))
        driver = design.driver(net) if net else None
        if driver is None or driver[0] == 'PIN':
            break
        instance = driver[0]
        root = STAGGER_ROOT.match(instance)
        if root:
            cache[gate] = int(root.group(1))
            return cache[gate]
        master = design.master(instance)
        if CLOCK_GATE.match(master):
            pin = 'CLK'
        elif master.startswith('sg13g2_mux2'):
            pin = 'A1'                 # the test-mode input of the sample clock mux
        elif TREE_CELL.match(master):
            pin = 'A'
        else:
            break
    cache[gate] = None
    return None


def clock_source(design, net):
    """First clock gate up the net's driver chain of buffers and inverters, or what stopped the walk."""
    layout = design.layout
    for _ in range(100):
        driver = design.driver(net)
        if driver is None or driver[0] == 'PIN':
            return None
        master = design.master(driver[0])
        if CLOCK_GATE.match(master):
            return driver[0]
        if not TREE_CELL.match(master):
            return '%s (%s)' % (driver[0], master)
        net = layout.net_of.get((driver[0], 'A'))
        if net is None:
            return None
    return None


def check_clocks(design, expected, clocks, placed, faults, located, label):
    """Each spare flop on a leaf net whose driver chain reaches its recorded gate, in its shift group.
    Before the tree, the flop sits on the gate's output net itself."""
    layout = design.layout
    groups = {}
    cache = {}
    for name, cell in sorted(expected.items()):
        if not FLOP.match(cell['master']) or located[name] not in layout.components:
            continue
        record = clocks[cell['group']]
        net = layout.net_of.get((located[name], 'CLK'))
        if net is None:
            faults.append('spare flop %s has no clock' % label(name))
            continue
        if placed:
            if net != record['net']:
                faults.append('spare flop %s on net %s, recorded net %s of gate %s'
                              % (label(name), net, record['net'], record['gate']))
                continue
        else:
            sinks = [terminal for terminal in layout.nets[net] if design.direction(*terminal) != 'OUTPUT']
            strangers = [terminal for terminal in sinks if not design.clock_pin(*terminal)]
            if strangers:
                faults.append('clock net %s of %s is no leaf, it also drives %s/%s'
                              % (net, label(name), strangers[0][0], strangers[0][1]))
                continue
        source = clock_source(design, net)
        if source != record['gate']:
            faults.append('spare flop %s on net %s is clocked from %s, recorded gate %s'
                          % (label(name), net, source or 'no clock gate', record['gate']))
            continue
        group = gate_group(design, record['gate'], cache)
        if group != record['group']:
            faults.append('gate %s of %s is in shift group %s, recorded %d'
                          % (record['gate'], label(name), group, record['group']))
            continue
        groups[group] = groups.get(group, 0) + 1
    return groups


def reach(design, centres, spares):
    """Largest Manhattan distance from a placed standard cell's centre to its nearest group centre."""
    import numpy as np

    layout = design.layout
    names = []
    points = []
    unplaced = 0
    for name, (master, status, x, y, orientation) in layout.components.items():
        if SPARE.match(name) or name in spares or FILLER.match(master) or design.masters[master]['class'] == 'BLOCK':
            continue
        if x is None:
            unplaced += 1
            continue
        width, height = design.masters[master]['size']
        if orientation in ROTATED:
            width, height = height, width
        names.append(name)
        points.append((x / layout.units + width / 2, y / layout.units + height / 2))
    if unplaced:
        fail(NAME, '%d standard cells are not placed' % unplaced)
    if not points:
        fail(NAME, 'no standard cells in %s' % layout.path)
    cells = np.array(points)
    groups = np.array([centre for _, centre in centres])
    nearest = np.full(len(cells), np.inf)
    which = np.zeros(len(cells), int)
    for number, (x, y) in enumerate(groups):
        distance = np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y)
        closer = distance < nearest
        nearest[closer] = distance[closer]
        which[closer] = number
    worst = int(np.argmax(nearest))
    return len(points), float(nearest[worst]), names[worst], centres[which[worst]][0]


def check(args):
    for path in (args.def_file, args.spares):
        if not os.path.exists(path):
            fail(NAME, 'no file %s' % path)
    masters = read_masters(lef_files(args.kit))
    with open(args.spares) as handle:
        plan = json.load(handle)
    limit = float(plan['reach_limit_um'])
    expected = {}
    centres = []
    for group in plan['groups']:
        centres.append((group['group'], (group['x'], group['y'])))
        for cell in group['cells']:
            expected[cell['instance']] = dict(cell, group=group['group'])
    if not centres or not expected:
        fail(NAME, '%s lists no spare groups' % args.spares)
    clocks = read_clocks(args.clocks, {name for name, _ in centres})
    used = read_used(args.used, expected) if args.used else {}
    located = {name: used[name]['name'] if name in used else name for name in expected}

    def label(name):
        return name if located[name] == name else '%s (%s)' % (located[name], name)

    design = Design(Layout(args.def_file), masters)
    faults = []
    check_places(design.layout, expected, faults, used, located, label)
    ties, report = check_pins(design, expected, faults, used, located, label)
    groups = check_clocks(design, expected, clocks, args.placed, faults, located, label)
    cells, distance, far_cell, far_group = reach(design, centres, set(located.values()))
    if distance > limit:
        faults.append('cell %s is %.1f um from the nearest group %s, over %.0f um' % (far_cell, distance, far_group, limit))

    flops = sum(1 for cell in expected.values() if FLOP.match(cell['master']))
    summary = ('%d groups, %d spares, %d ties; %d of %d spare flops %s (shift groups %s); '
               'farthest of %d cells %.1f um from group %s (%s), limit %.0f um'
               % (len(centres), len(expected), ties, sum(groups.values()), flops,
                  'on the outputs of their gates' if args.placed else 'on leaf nets of their gates',
                  '/'.join(str(groups.get(group, 0)) for group in range(4)), cells, distance, far_group, far_cell, limit))
    if used:
        summary += '; %d spares used by the fix' % len(used)
        widths = [max(len(row[column]) for row in report) for column in range(4)]
        print('Used spares (%s):' % args.used)
        for row in report:
            print(('  ' + '  '.join(value.ljust(width) for value, width in zip(row, widths)) + '  ' + row[4]).rstrip())
    if faults:
        for fault in faults[:SHOWN]:
            print('  ' + fault)
        if len(faults) > SHOWN:
            print('  ... %d more' % (len(faults) - SHOWN))
        fail(NAME, '%d faults, first: %s (%s)' % (len(faults), faults[0], summary))
    print('PASS %s: %s' % (NAME, summary))


# BAD INPUTS

def command(args, def_file, used):
    return [sys.executable, os.path.abspath(__file__), '--def', def_file, '--spares', args.spares,
            '--clocks', args.clocks, '--kit', args.kit] + (['--placed'] if args.placed else []) + \
        (['--used', used] if used else [])


def expect_failure(label, def_file, args, fragment, work, used=None):
    """Runs the check on one bad copy. It must exit non-zero with a FAIL line that names the fault."""
    log = os.path.join(work, label + '.log')
    with open(log, 'w') as handle:
        status = subprocess.call(command(args, def_file, used or args.used), stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    failed = status != 0 and re.search(r'^FAIL %s:' % NAME, text, re.M) and fragment in text
    lines = [line.strip() for line in text.splitlines() if fragment in line]
    print('%s: %s (%s)' % (label, 'failed as it must' if failed else 'DID NOT FAIL as it must', lines[:1]))
    return bool(failed)


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def fix_cases(args, text, used, other, component, net, faults, lists, work):
    """Faults of a fix on its own layout and used list, added to the cases of the free spares."""
    masters = read_masters(lef_files(args.kit))

    def pins(name, want):
        master = used[name]['master']
        return sorted(pin for pin, direction in masters[master]['pins'].items()
                      if (direction == 'OUTPUT') == (want == 'output') and not (FLOP.match(master) and pin == 'CLK'))

    def detach(source, name, pin):
        terminal = ' ( %s %s )' % (escaped(name), pin)
        if terminal not in source:
            fail(NAME, 'no terminal %s/%s in %s' % (name, pin, args.def_file))
        return source.replace(terminal, '', 1)

    def tie_net(group):
        return net(r'\( %s L_LO \)' % re.escape('spare_%s_tielo_0' % group)).group(0)

    renamed = sorted(name for name, row in used.items() if row['new_name'] != name)
    flops = sorted(name for name in used if FLOP.match(used[name]['master']))
    gates = sorted(name for name, row in used.items() if row['new_name'] == name and
                   not FLOP.match(row['master']) and row['master'] not in TIED_DATA_PINS)
    if len(gates) < 3:
        fail(NAME, '%s lists %d plain gates, the bad fix layouts need 3' % (args.used, len(gates)))

    # A used spare one site east, the renamed one where there is one.
    name = (renamed or sorted(used))[0]
    line = component(used[name]['new_name']).group(0)
    place = re.search(r'\( (-?\d+) (-?\d+) \)', line)
    moved = line.replace(place.group(0), '( %d %s )' % (int(place.group(1)) + 480, place.group(2)))
    shown = name if used[name]['new_name'] == name else '%s (%s)' % (used[name]['new_name'], name)
    faults['fix_used_spare_moved'] = (text.replace(line, moved, 1), 'spare %s moved' % shown)

    # A listed gate left as it was before the fix, inputs back on its tie.
    name = gates[1]
    bad = text
    for pin in pins(name, 'output') + pins(name, 'input'):
        bad = detach(bad, name, pin)
    head = tie_net(used[name]['group'])
    bad = bad.replace(head, head + ''.join(' ( %s %s )' % (name, pin) for pin in pins(name, 'input')), 1)
    faults['fix_listed_spare_unused'] = (bad, 'listed spare %s is unused' % name)

    # One input of a used gate back on its tie.
    name = gates[2]
    pin = pins(name, 'input')[0]
    head = tie_net(used[name]['group'])
    bad = detach(text, name, pin).replace(head, head + ' ( %s %s )' % (name, pin), 1)
    faults['fix_used_input_on_tie'] = (bad, 'input %s/%s of a used spare is on tie net' % (name, pin))

    # A used gate left out of the list, so that it counts as free.
    name = gates[0]
    path = os.path.join(work, 'fix_unlisted_spare.csv')
    with open(args.used) as handle:
        rows = [row for row in handle if not row.startswith(name + ',')]
    with open(path, 'w') as handle:
        handle.writelines(rows)
    faults['fix_unlisted_spare'] = (None, 'output %s/%s is on net' % (name, pins(name, 'output')[0]))
    lists['fix_unlisted_spare'] = path

    # The used flop on the leaf of a gate other than the recorded one.
    if flops:
        name = flops[0]
        flop = used[name]['new_name']
        shown = name if flop == name else '%s (%s)' % (flop, name)
        clock = net(r'\( %s CLK \)' % re.escape(escaped(flop)))
        target = net(r'\( %s CLK \)' % re.escape('spare_%s_sdfrbpq_0' % other[0][0][6:]))
        bad = text.replace(clock.group(0), clock.group(0).replace('( %s CLK )' % escaped(flop), ''), 1)
        bad = bad.replace(target.group(0), target.group(0) + ' ( %s CLK )' % escaped(flop), 1)
        faults['fix_used_flop_on_other_gate'] = (bad, 'spare flop %s on net' % shown)
    else:
        print('%s lists no flop: no bad layout with a used flop' % args.used)

    # The renamed spare under its old name.
    if renamed:
        name = renamed[0]
        bad = re.sub(r'(?<=[-(] )%s(?= )' % re.escape(escaped(used[name]['new_name'])), name, text)
        faults['fix_spare_not_renamed'] = (bad, 'used spare %s keeps its name' % name)


def bad_inputs(args, work):
    """The good layout must pass, then each copy with one fault must fail for its reason."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    log = os.path.join(work, 'good.log')
    with open(log, 'w') as handle:
        status = subprocess.call(command(args, args.def_file, args.used), stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        verdict = handle.read().strip().splitlines()[-1:]
    print('good layout: %s' % (verdict[0] if verdict else 'no output'))
    if status != 0:
        fail(NAME, 'the good layout %s fails, so the bad copies show nothing' % args.def_file)

    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.spares) as handle:
        plan = json.load(handle)
    with open(args.clocks) as handle:
        records = [line.split() for line in handle if line.strip()]
    used = {}
    if args.used:
        with open(args.used, newline='') as handle:
            used = {row['instance']: row for row in csv.DictReader(handle)}
    taken = {row['group'] for row in used.values()}
    free = [group for group in plan['groups'] if group['group'] not in taken]
    group = free[len(free) // 2]
    prefix = 'spare_%s_' % group['group']

    def component(instance):
        match = re.search(r'^    - %s \S+ .*;$' % re.escape(escaped(instance)), text, re.M)
        if not match:
            fail(NAME, 'no component %s in %s' % (instance, args.def_file))
        return match

    def net(pattern):
        match = re.search(r'^    - (\S+) ((?:\( \S+ \S+ \) ?|\n\s+)*?)%s' % pattern, text, re.M)
        if not match:
            fail(NAME, 'no net with %s in %s' % (pattern, args.def_file))
        return match

    faults = {}

    # A spare one site east of its place.
    line = component(prefix + 'nand2_0').group(0)
    place = re.search(r'\( (-?\d+) (-?\d+) \)', line)
    moved = line.replace(place.group(0), '( %d %s )' % (int(place.group(1)) + 480, place.group(2)))
    faults['moved_spare'] = (text.replace(line, moved, 1), 'spare %snand2_0 moved' % prefix)

    # A spare taken out, with its pins.
    line = component(prefix + 'xor2').group(0)
    removed = text.replace(line + '\n', '', 1).replace(' ( %sxor2 A )' % prefix, '').replace(' ( %sxor2 B )' % prefix, '')
    removed = re.sub(r'^COMPONENTS (\d+) ;', lambda m: 'COMPONENTS %d ;' % (int(m.group(1)) - 1), removed, count=1, flags=re.M)
    faults['missing_spare'] = (removed, 'missing spare %sxor2' % prefix)

    # A spare's output put on a design net: the inverter's Y joins the net
    # that the first register's D sits on.
    design_net = re.search(r'^    - (\S+) \( (?!spare_)\S+ \S+ \) \( (?!spare_)\S+ D \)', text, re.M)
    if not design_net:
        fail(NAME, 'no design net with a D pin in %s' % args.def_file)
    head = design_net.group(0)
    faults['connected_output'] = (text.replace(head, head + ' ( %sinv_0 Y )' % prefix, 1),
                                  'output %sinv_0/Y is on net %s' % (prefix, unescape(design_net.group(1))))

    # A spare input moved off its tie onto the same design net.
    tie = net(r'\( %smux2 S \)' % re.escape(prefix))
    cut = tie.group(0).replace('( %smux2 S )' % prefix, '')
    bad = text.replace(tie.group(0), cut, 1).replace(head, head + ' ( %smux2 S )' % prefix, 1)
    faults['input_off_tie'] = (bad, 'input %smux2/S is on net %s' % (prefix, unescape(design_net.group(1))))

    # A spare flop's clock moved to the leaf of a clock gate other than the
    # recorded one.
    recorded = [words for words in records if words[0] == prefix[:-1]][0]
    other = [words for words in records if words[1] != recorded[1] and words[0][6:] not in taken]
    if not other:
        fail(NAME, 'every group is recorded on gate %s' % recorded[1])
    flop = prefix + 'sdfrbpq_0'
    clock = net(r'\( %s CLK \)' % re.escape(flop))
    target = net(r'\( %s CLK \)' % re.escape('spare_%s_sdfrbpq_0' % other[0][0][6:]))
    bad = text.replace(clock.group(0), clock.group(0).replace('( %s CLK )' % flop, ''), 1)
    bad = bad.replace(target.group(0), target.group(0) + ' ( %s CLK )' % flop, 1)
    faults['clock_on_other_gate'] = (bad, 'spare flop %s on net' % flop)

    # A design cell moved to the die point farthest from every group.
    die = [int(value) for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M).groups()]
    centres = [(group['x'], group['y']) for group in plan['groups']]
    far = max(((x, y) for x in range(die[0], die[2], 10000) for y in range(die[1], die[3], 10000)),
              key=lambda point: min(abs(point[0] / 1000 - cx) + abs(point[1] / 1000 - cy) for cx, cy in centres))
    line = re.search(r'^    - ((?!spare_)\S+) sg13g2_(?!fill|decap)\S+ .*\+ PLACED .*;$', text, re.M).group(0)
    place = re.search(r'\( (-?\d+) (-?\d+) \)', line)
    faults['cell_out_of_reach'] = (text.replace(line, line.replace(place.group(0), '( %d %d )' % far), 1), 'from the nearest group')

    lists = {}
    if used:
        fix_cases(args, text, used, other, component, net, faults, lists, work)

    results = []
    for label, (bad, fragment) in faults.items():
        path = os.path.join(work, label + '.def')
        if bad is None:
            path = args.def_file
        else:
            with open(path, 'w') as handle:
                handle.write(bad)
        results.append(expect_failure(label, path, args, fragment, work, lists.get(label)))
        if bad is not None and not args.keep:
            os.remove(path)
    if not all(results):
        fail(NAME, '%d of %d bad layouts passed the check' % (results.count(False), len(results)))
    print('PASS %s: the check failed on each of its %d bad layouts' % (NAME, len(results)))


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a placed or routed layout against the floorplan.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--spares', default=os.path.join(ROOT, 'build', 'floorplan', 'spares.json'))
    parser.add_argument('--clocks', default=os.path.join(ROOT, 'build', 'place', 'spare_clocks.txt'))
    parser.add_argument('--kit', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref'))
    parser.add_argument('--placed', action='store_true', help='the layout is before the clock tree')
    parser.add_argument('--used', metavar='FILE', help="a fix's list of the spares it took (used_spares.csv)")
    parser.add_argument('--bad', metavar='WORK', help='run on bad copies of the layout in WORK, each of which must fail')
    parser.add_argument('--keep', action='store_true', help='keep the bad layouts')
    args = parser.parse_args()
    if args.bad:
        bad_inputs(args, os.path.abspath(args.bad))
    else:
        check(args)


if __name__ == '__main__':
    main()
