#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from floorplan import (BAND_ROW_A, BAND_ROW_B, NORTH_ROW, SLOTS, SOUTH_ROW,  # noqa: E402
                       natural_key, read_settings)

SAMPLE_PINS = r'smp_'
REPORT_PINS = r'rpt_'
NORTH_PINS = r'(reg_|clk$|rst_n$)'
TEST_PINS = r'(test_mode$|scan_en$|scan_in|scan_out|mbist_)'
LOCKUP_LATCH = 'sg13g2_dllrq_1'
ORIENT = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}
GRID = 5                               # manufacturing grid in database units
CLOCK_CENTRE_TOLERANCE = 5.0           # um
PIN_EDGE_DISTANCE = 2.0                # um

results = []


def report(name, ok, detail):
    results.append(ok)
    print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))


def unescape(name):
    return name.replace('\\', '')


def read_lef_sizes(paths):
    sizes, classes, layers = {}, {}, []
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'LAYER' and macro is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == 'MACRO':
                    macro = words[1]
                elif macro and words[0] == 'CLASS' and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, classes, layers


def read_def(path):
    design = {'components': {}, 'rows': [], 'pins': {}, 'nets': {}, 'layers': set(), 'units': 1000}
    text = open(path).read()
    design['units'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    design['die'] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design['rows'].append((x, y, count_x, step_x))

    def section(name):
        match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (name, name), text, re.M | re.S)
        return match.group(1) if match else ''

    for statement in section('COMPONENTS').split(';'):
        words = statement.split()
        if len(words) < 3 or words[0] != '-':
            continue
        entry = {'master': words[2], 'status': None, 'x': None, 'y': None, 'orient': None}
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER'):
                entry['status'] = word
                entry['x'], entry['y'] = int(words[index + 2]), int(words[index + 3])
                entry['orient'] = words[index + 5]
        design['components'][unescape(words[1])] = entry
    for statement in section('PINS').split(';'):
        words = statement.split()
        if len(words) < 2 or words[0] != '-':
            continue
        entry = {'layers': set(), 'x': None, 'y': None, 'special': 'SPECIAL' in words}
        for index, word in enumerate(words):
            if word == 'LAYER':
                entry['layers'].add(words[index + 1])
            if word in ('PLACED', 'FIXED', 'COVER'):
                entry['x'], entry['y'] = int(words[index + 2]), int(words[index + 3])
        design['pins'][words[1]] = entry
        design['layers'] |= entry['layers']
    for name in ('NETS', 'SPECIALNETS'):
        for statement in section(name).split(';'):
            words = statement.split()
            if len(words) < 2 or words[0] != '-':
                continue
            for index, word in enumerate(words[:-1]):
                if word in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                    design['layers'].add(words[index + 1])
            if name == 'NETS':
                design['nets'][unescape(words[1])] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement)
    return design


def box(entry, sizes, orient_size=True):
    width, height = sizes[entry['master']]
    if orient_size and entry['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return entry['x'], entry['y'], entry['x'] + width, entry['y'] + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-9 and b[0] < a[2] - 1e-9 and a[1] < b[3] - 1e-9 and b[1] < a[3] - 1e-9


def find_slots(macros):
    slots = {}
    for slot, (unit, master, order) in SLOTS.items():
        names = sorted((name for name, entry in macros.items()
                        if entry['master'] == master and re.split(r'[./]', name)[0] == unit), key=natural_key)
        if order < len(names):
            slots[slot] = names[order]
    return slots


def check_utilization(design, settings, sizes, classes, scale):
    macros = cells = scan_delta = 0.0
    scan_cell = settings['SCAN_FLOP_CELL']
    scan_area = sizes[scan_cell][0] * sizes[scan_cell][1]
    for entry in design['components'].values():
        width, height = sizes[entry['master']]
        if classes.get(entry['master']) == 'BLOCK':
            macros += width * height
        elif not re.search(r'(fill|decap|antenna)', entry['master']):
            cells += width * height
            if re.match(r'sg13g2_dfrbp', entry['master']):
                scan_delta += max(0.0, scan_area - width * height)
    planned = (cells + scan_delta) * (1 + float(settings['CTS_AREA_ALLOWANCE']))
    core = design['core']
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    utilization = 100 * (macros + planned) / core_area
    target = float(settings['CORE_UTILIZATION'])
    tolerance = float(settings['UTILIZATION_TOLERANCE'])
    report('utilization', abs(utilization - target) <= tolerance,
           '%.2f%% planned (macros %.0f, cells %.0f with scan and tree allowance %.0f um2, core %.0f um2), target %.0f%% +- %.1f'
           % (utilization, macros, cells, planned - cells, core_area, target, tolerance))


def check_macros(design, settings, sizes, classes, scale):
    macros = {name: entry for name, entry in design['components'].items() if classes.get(entry['master']) == 'BLOCK'}
    die = design['die']
    problems = []
    for name, entry in macros.items():
        if entry['status'] not in ('FIXED', 'PLACED'):
            problems.append('%s unplaced' % name)
            continue
        if entry['x'] % GRID or entry['y'] % GRID:
            problems.append('%s off the manufacturing grid' % name)
        outline = box(entry, {k: (w * scale, h * scale) for k, (w, h) in sizes.items()})
        if outline[0] < die[0] or outline[1] < die[1] or outline[2] > die[2] or outline[3] > die[3]:
            problems.append('%s outside the die' % name)
    names = sorted(macros)
    scaled = {k: (w * scale, h * scale) for k, (w, h) in sizes.items()}
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if macros[first]['x'] is not None and macros[second]['x'] is not None and \
                    overlaps(box(macros[first], scaled), box(macros[second], scaled)):
                problems.append('%s overlaps %s' % (first, second))
    report('macros legal', not problems and len(macros) == len(SLOTS),
           '; '.join(problems) if problems else '%d macros placed on the grid, inside the die, without overlap' % len(macros))
    return macros


def check_rows_and_orientation(design, settings, macros, sizes, scale):
    slots = find_slots(macros)
    missing = sorted(set(SLOTS) - set(slots))
    if missing:
        report('macro rows', False, 'no macro found for %s' % ' '.join(missing))
        return slots
    scaled = {k: (w * scale, h * scale) for k, (w, h) in sizes.items()}
    outline = {slot: box(macros[name], scaled) for slot, name in slots.items()}
    core = design['core']
    problems = []

    # ORIENTATION
    for row, orient in ((NORTH_ROW, 'R0'), (BAND_ROW_A, 'R0'), (BAND_ROW_B, 'MX'), (SOUTH_ROW, 'MX')):
        for slot in row:
            if macros[slots[slot]]['orient'] != ORIENT[orient]:
                problems.append('%s is %s, not %s' % (slot, macros[slots[slot]]['orient'], ORIENT[orient]))
    report('macro orientation', not problems, '; '.join(problems) if problems else 'pins of every row face its channel')

    # ORDER
    problems = []
    for row in (NORTH_ROW, BAND_ROW_A, BAND_ROW_B, SOUTH_ROW):
        xs = [outline[slot][0] for slot in row]
        if xs != sorted(xs):
            problems.append('%s not in order west to east' % ' '.join(row))
    bottoms = [min(outline[slot][1] for slot in row) for row in (NORTH_ROW, BAND_ROW_A, BAND_ROW_B, SOUTH_ROW)]
    tops = [max(outline[slot][3] for slot in row) for row in (NORTH_ROW, BAND_ROW_A, BAND_ROW_B, SOUTH_ROW)]
    for upper in range(3):
        if bottoms[upper] < tops[upper + 1]:
            problems.append('rows %d and %d (north to south) overlap in height' % (upper, upper + 1))

    # BAND ROWS
    # Flush with the core's west and east edges within one site, three inner gaps.
    site = 0.48 * scale
    minimum_gap = float(settings['BAND_GAP_MIN']) * scale
    for row in (BAND_ROW_A, BAND_ROW_B):
        if abs(outline[row[0]][0] - core[0]) > site or abs(outline[row[-1]][2] - core[2]) > site:
            problems.append('%s not flush with the core edges' % ' '.join(row))
        for west, east in zip(row, row[1:]):
            gap = outline[east][0] - outline[west][2]
            if gap < minimum_gap:
                problems.append('gap %s to %s is %.1f um' % (west, east, gap / scale))
        if len({outline[slot][1] for slot in row}) != 1:
            problems.append('%s not on one line' % ' '.join(row))
    report('macro rows', not problems, '; '.join(problems) if problems else
           'north row, band rows A and B and south row in order, band rows flush with gaps of at least %.0f um' % (minimum_gap / scale))
    return slots


def check_keepouts(design, settings, macros, sizes, scale):
    halo_x, halo_y = (float(v) * scale for v in settings['MACRO_HALO'].split())
    scaled = {k: (w * scale, h * scale) for k, (w, h) in sizes.items()}
    zones = {}
    for name, entry in macros.items():
        x0, y0, x1, y1 = box(entry, scaled)
        zones[name] = (x0 - halo_x + 1, y0 - halo_y + 1, x1 + halo_x - 1, y1 + halo_y - 1)
    row_height = 3.78 * scale
    problems = []
    for x, y, count, step in design['rows']:
        row = (x, y, x + count * step, y + row_height)
        for name, zone in zones.items():
            if overlaps(row, zone):
                problems.append('row at (%.2f, %.2f) inside the keep-out of %s' % (x / scale, y / scale, name))
    for name, entry in design['components'].items():
        if name in macros or entry['x'] is None:
            continue
        outline = box(entry, scaled)
        for macro, zone in zones.items():
            if overlaps(outline, zone):
                problems.append('%s inside the keep-out of %s' % (name, macro))
                break
    report('keep-outs', not problems,
           '; '.join(problems[:5]) if problems else 'no row or cell within %s um of a macro' % settings['MACRO_HALO'].replace(' ', ' x '))


def check_pins(design, settings, slots, macros, sizes, scale):
    die = design['die']
    problems = []

    def side(pin):
        if pin['x'] is None:
            return 'unplaced'
        distances = {'west': pin['x'] - die[0], 'east': die[2] - pin['x'],
                     'south': pin['y'] - die[1], 'north': die[3] - pin['y']}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= PIN_EDGE_DISTANCE * scale else 'inside'

    expected = ((SAMPLE_PINS, 'west'), (REPORT_PINS, 'east'), (NORTH_PINS, 'north'), (TEST_PINS, 'south'))
    counted = 0
    for name, pin in design['pins'].items():
        if pin['special']:
            continue
        for pattern, edge in expected:
            if re.match(pattern, name):
                counted += 1
                if side(pin) != edge:
                    problems.append('%s on the %s edge, not %s' % (name, side(pin), edge))
                break
        else:
            problems.append('%s has no edge in the plan' % name)

    clock = design['pins'].get('clk')
    centre = (die[0] + die[2]) / 2
    if clock is None or clock['x'] is None or abs(clock['x'] - centre) > CLOCK_CENTRE_TOLERANCE * scale:
        problems.append('clk is not at the centre of the north edge')

    # Samples enter beside the south channel, which the capture buffers face.
    scaled = {k: (w * scale, h * scale) for k, (w, h) in sizes.items()}
    if all(slot in slots for slot in BAND_ROW_B + SOUTH_ROW):
        low = max(box(macros[slots[slot]], scaled)[3] for slot in SOUTH_ROW)
        high = min(box(macros[slots[slot]], scaled)[1] for slot in BAND_ROW_B)
        for name, pin in design['pins'].items():
            if re.match(SAMPLE_PINS, name) and pin['y'] is not None and not low <= pin['y'] <= high:
                problems.append('%s not beside the south channel' % name)
    report('pin sides', not problems, '; '.join(problems[:6]) if problems else
           '%d pins: samples west, reports east, register port and clock north, test south' % counted)


def check_layers(design, settings, layers):
    top = settings['TOP_ALLOWED_LAYER']
    routing = [layer for layer in layers if re.match(r'(Metal|TopMetal)', layer)]
    allowed = set(routing[:routing.index(top) + 1]) | {layer for layer in layers if not re.match(r'(Metal|TopMetal)', layer)}
    above = sorted(layer for layer in design['layers'] if layer in layers and layer not in allowed)
    report('routing layers', not above,
           'shapes on %s, above %s' % (' '.join(above), top) if above else 'nothing above %s' % top)


def chain_targets(design, sinks, drivers, net, scan_family):
    # The next chain element behind a net: a scan input, a lockup latch or a
    # scan output, reached through the buffers and inverters that repair put
    # on the chain. Functional loads of the same net are passed over.
    targets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in sinks.get(current, []):
            if instance == 'PIN':
                if re.match(r'scan_out', pin):
                    targets.append((instance, pin))
                continue
            master = design['components'].get(instance, {}).get('master', '')
            if master.startswith(scan_family) and pin == 'SCD':
                targets.append((instance, pin))
            elif master == LOCKUP_LATCH and pin == 'D':
                targets.append((instance, pin))
            elif re.match(r'sg13g2_(buf|dlygate)', master) and pin == 'A':
                pending.append(drivers.get((instance, 'X')))
            elif re.match(r'sg13g2_inv_', master) and pin == 'A':
                pending.append(drivers.get((instance, 'Y')))
    return targets


def check_chains(design, settings):
    # Repair may resize a scan flop, so its drive strength is left open.
    scan_family = re.sub(r'_\d+$', '_', settings['SCAN_FLOP_CELL'])
    # The spare flops stay off the chains and count apart.
    flops = {name for name, entry in design['components'].items()
             if entry['master'].startswith(scan_family) and not name.startswith('spare_')}
    spares = sum(1 for name, entry in design['components'].items()
                 if entry['master'].startswith(scan_family) and name.startswith('spare_'))
    chains = []
    for port in sorted(design['pins'], key=natural_key):
        if re.match(r'scan_in', port):
            chains.append(port)
    if not flops or not chains:
        report('chains', False, 'not stitched yet')
        return
    sinks = {}
    drivers = {}
    for net, pins in design['nets'].items():
        for instance, pin in pins:
            sinks.setdefault(net, []).append((unescape(instance), pin))
            drivers[(unescape(instance), pin)] = net
    lengths = []
    problems = []
    for port in chains:
        net = drivers.get(('PIN', port))
        count = 0
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            targets = chain_targets(design, sinks, drivers, net, scan_family)
            if len(targets) != 1:
                problems.append('%s ends after %d flops: %d next chain elements' % (port, count, len(targets)))
                break
            instance, pin = targets[0]
            if instance == 'PIN':
                break
            if pin == 'SCD':
                count += 1
            net = drivers.get((instance, 'Q'))
        lengths.append(count)
    expected = int(settings['SCAN_CHAINS'])
    balance = int(settings['SCAN_CHAIN_BALANCE'])
    if len(chains) != expected:
        problems.append('%d chains, not %d' % (len(chains), expected))
    if lengths and max(lengths) - min(lengths) > balance:
        problems.append('lengths %d to %d differ by more than %d' % (min(lengths), max(lengths), balance))
    if sum(lengths) != len(flops):
        problems.append('%d of %d scan flops on the chains' % (sum(lengths), len(flops)))
    report('chains', not problems, '; '.join(problems) if problems else
           '%d chains of %s flops, %d spare flops off the chains'
           % (len(lengths), '/'.join(str(n) for n in sorted(set(lengths))), spares))


def main():
    parser = argparse.ArgumentParser(description='Holds a placed DEF of amur_acq to the floorplan and scan targets.')
    parser.add_argument('def_file')
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow', 'settings.tcl'))
    parser.add_argument('--scan', action='store_true', help='also check the scan chains')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings['TECH_LEF'], settings['SC_LEF']] + settings['ADDITIONAL_LEFS'].split()
    sizes, classes, layers = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    scale = design['units']
    if not design['rows']:
        report('rows', False, 'the DEF has no rows')
    else:
        design['core'] = (min(r[0] for r in design['rows']), min(r[1] for r in design['rows']),
                          max(r[0] + r[2] * r[3] for r in design['rows']),
                          max(r[1] for r in design['rows']) + 3.78 * scale)
        check_utilization(design, settings, sizes, classes, scale)
    macros = check_macros(design, settings, sizes, classes, scale)
    slots = check_rows_and_orientation(design, settings, macros, sizes, scale)
    if design['rows']:
        check_keepouts(design, settings, macros, sizes, scale)
    check_pins(design, settings, slots, macros, sizes, scale)
    check_layers(design, settings, layers)
    if args.scan:
        check_chains(design, settings)

    failed = results.count(False)
    print('%d passed, %d failed' % (results.count(True), failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
