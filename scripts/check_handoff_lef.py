#!/usr/bin/env python3
import argparse
import os
import re
import tomllib

from check_layout_run import ROOT, fail, run_layout_script

NAME = 'handoff_lef'
BLOCKED = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
CHIP_LAYERS = ('TopMetal2', 'TopVia2')
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}

# EDGES
# Each port group lies on one edge and layer, as the specification's pin
# table gives them.
EDGES = [
    ('west', 'Metal3', r'smp_(clk|rst_n|i\[\d+\]|q\[\d+\])$'),
    ('east', 'Metal3', r'rpt_\w+(\[\d+\])?$'),
    ('north', 'Metal4', r'(clk|rst_n|reg_\w+(\[\d+\])?)$'),
    ('south', 'Metal4', r'(test_mode|scan_en|scan_(in|out)\[\d+\]|mbist_\w+)$'),
]


def read_def_pins(path):
    """Die size and every pin's shapes of the final DEF, in microns: {name: (direction, use, [(layer, rect)])}."""
    units = None
    die = None
    pins = {}
    current = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif die is None and line.startswith('DIEAREA'):
                numbers = [float(value) / units for value in re.findall(r'-?\d+', line)]
                die = tuple(numbers[:4])
            elif line.startswith('PINS '):
                current = ''
            elif line.startswith('END PINS'):
                break
            elif current is not None:
                words = line.split()
                if words[:1] == ['-']:
                    current = words[1]
                    direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else ''
                    use = words[words.index('USE') + 1] if 'USE' in words else 'SIGNAL'
                    shapes = []
                    pins[current] = (direction, use, [])
                elif 'LAYER' in words:
                    numbers = [float(value) / units for value in re.findall(r'-?\d+', line)]
                    shapes.append((words[words.index('LAYER') + 1], numbers[-4:]))
                elif 'PLACED' in words or 'FIXED' in words:
                    numbers = [float(value) / units for value in re.findall(r'-?\d+', line)]
                    x, y = numbers[-2:]
                    if words[-2] != 'N':
                        fail(NAME, 'pin %s of the DEF is placed %s, which this check does not turn' % (current, words[-2]))
                    for layer, (a, b, c, d) in shapes:
                        pins[current][2].append((layer, tuple(round(value, 4) for value in (x + a, y + b, x + c, y + d))))
                    shapes = []
    if die is None or not pins:
        fail(NAME, '%s has no die area or no pins' % path)
    return die, pins


def read_placed(path):
    placed = {'pins': {}, 'obstructions': []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in ('class', 'status'):
                placed[words[0]] = words[1:]
            elif words[0] in ('size', 'origin'):
                placed[words[0]] = tuple(float(value) for value in words[1:])
            elif words[0] == 'pin':
                pin = placed['pins'].setdefault(words[1], {'direction': words[2], 'use': words[3], 'shapes': []})
                pin['shapes'].append((words[4], tuple(float(value) for value in words[5:9])))
            elif words[0] == 'obstruction':
                placed['obstructions'].append((words[1], tuple(float(value) for value in words[2:6])))
    return placed


def same(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def main():
    parser = argparse.ArgumentParser(description='Abstract LEF against the final DEF, placed once in an empty die.')
    parser.add_argument('--lef', default=os.path.join(ROOT, 'build', 'handoff', 'amur_acq_compact.lef'))
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'handoff', 'amur_acq_compact.def'))
    parser.add_argument('--top', default='amur_acq_compact', help='cell name of the LEF macro')
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff', 'amur_acq_compact.toml'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.config):
        if not os.path.exists(path):
            fail(NAME, 'no file %s' % path)

    # PLACEMENT
    report = os.path.join(args.work, 'placed.txt')
    if os.path.exists(report):
        os.remove(report)
    text = run_layout_script(NAME, args.tool, 'handoff_lef_place.tcl', os.path.join(args.work, 'place.log'),
                             {'CHECK_LEF': os.path.abspath(args.lef), 'CHECK_OUTPUT': report, 'CHECK_CELL': args.top})
    reading = re.search(r'^LEF BEGIN$(.*?)^LEF END$', text, re.S | re.M)
    if not reading or not os.path.exists(report):
        fail(NAME, 'the LEF was not read to the end or the block not placed')
    problems = ['reading the LEF: %s' % line.strip() for line in reading.group(1).splitlines()
                if re.search(r'WARNING|ERROR', line)]
    placed = read_placed(report)
    x0, y0 = placed['origin']
    die, def_pins = read_def_pins(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    if placed.get('class') != ['BLOCK'] or placed.get('status', [''])[0] != 'PLACED':
        problems.append('the block is of class %s and %s' % (placed.get('class'), placed.get('status')))
    if not same(placed['size'], (width, height)):
        problems.append('size %.3f by %.3f um, the DEF die %.3f by %.3f um' % (*placed['size'], width, height))

    def local(rect):
        return tuple(round(value, 4) for value in (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0))

    # SIGNAL PINS
    lef_pins = placed['pins']
    for name in sorted(set(def_pins) ^ set(lef_pins)):
        problems.append('pin %s is only in the %s' % (name, 'DEF' if name in def_pins else 'LEF'))
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, use, def_shapes = def_pins[name]
        pin = lef_pins[name]
        if pin['direction'] != direction or pin['use'] != use:
            problems.append('pin %s is %s %s in the LEF and %s %s in the DEF'
                            % (name, pin['direction'], pin['use'], direction, use))
        if use != 'SIGNAL':
            continue
        shapes = [(layer, local(rect)) for layer, rect in pin['shapes']]
        if len(shapes) != len(def_shapes) or any(
                layer != other_layer or not same(rect, other_rect)
                for (layer, rect), (other_layer, other_rect) in zip(sorted(shapes), sorted(def_shapes))):
            problems.append('pin %s: LEF %s, DEF %s' % (name, shapes, def_shapes))
            continue
        edges = [(edge, layer) for edge, layer, pattern in EDGES if re.match(pattern, name)]
        if not edges:
            problems.append('pin %s belongs to no edge' % name)
            continue
        edge, edge_layer = edges[0]
        layer, (a, b, c, d) = shapes[0]
        touches = {'west': a <= 0.0005, 'east': c >= width - 0.0005, 'north': d >= height - 0.0005, 'south': b <= 0.0005}
        if layer != edge_layer or not touches[edge]:
            problems.append('pin %s on %s at (%.3f, %.3f), not on %s of the %s edge' % (name, layer, a, b, edge_layer, edge))

    # OBSTRUCTIONS
    # Every layer up to TopMetal1 is closed but for openings around pins, and
    # nothing is left on the chip's layers.
    areas = {}
    for layer, rect in placed['obstructions']:
        a, b, c, d = local(rect)
        if a < -0.0005 or b < -0.0005 or c > width + 0.0005 or d > height + 0.0005:
            problems.append('obstruction on %s reaches outside the die' % layer)
        areas[layer] = areas.get(layer, 0.0) + (c - a) * (d - b)
    if sorted(areas) != sorted(BLOCKED):
        problems.append('obstructions on %s, not on %s' % (' '.join(sorted(areas)), ' '.join(BLOCKED)))
    for layer, area in sorted(areas.items()):
        share = area / (width * height)
        if not 0.999 <= share <= 1.0000001:
            problems.append('obstructions on %s cover %.4f%% of the die' % (layer, 100 * share))
    for name, pin in lef_pins.items():
        for layer, rect in pin['shapes']:
            if layer in CHIP_LAYERS:
                problems.append('pin %s has a shape on %s' % (name, layer))
            for other_layer, other in placed['obstructions']:
                if other_layer == layer and overlap(rect, other):
                    problems.append('pin %s on %s lies under an obstruction' % (name, layer))
                    break

    # SUPPLY PINS
    # One shape on TopMetal1 over each tap of the sign-off configuration's
    # power sources, on a strap of its own net in the DEF.
    with open(args.config, 'rb') as handle:
        sources = tomllib.load(handle).get('power', {}).get('sources', {})
    for net, use in SUPPLIES.items():
        taps = sources.get(net, [])
        north = [tap for tap in taps if tap[2] > height / 2]
        if len(north) != 3 or len(taps) != 6:
            problems.append('%s has %d taps, %d over the north edge, not three over each long edge' % (net, len(taps), len(north)))
        pin = lef_pins.get(net, {'use': '', 'shapes': []})
        if pin['use'] != use:
            problems.append('pin %s is of use %s, not %s' % (net, pin['use'], use))
        shapes = [(layer, local(rect)) for layer, rect in pin['shapes']]
        straps = [rect for layer, rect in def_pins.get(net, ('', '', []))[2] if layer == 'TopMetal1']
        for layer, rect in shapes:
            covered = [tap for tap in taps if inside(tap[1:], rect)]
            on_strap = any(strap[0] <= rect[0] and rect[2] <= strap[2] and strap[1] <= rect[1] and rect[3] <= strap[3]
                           for strap in straps)
            if layer != 'TopMetal1' or len(covered) != 1 or not on_strap:
                problems.append('%s shape %s on %s holds %d taps%s' % (net, rect, layer, len(covered),
                                                                    '' if on_strap else ', off its straps'))
        for tap in taps:
            if tap[0] != 'TopMetal1' or not any(inside(tap[1:], rect) for layer, rect in shapes):
                problems.append('%s tap at (%.3f, %.3f) lands on no pin' % (net, tap[1], tap[2]))

    signals = sum(1 for name in lef_pins if name not in SUPPLIES)
    summary = ('%d signal pins equal to the DEF and on their edges, size %.3f by %.3f um, obstructions on %s, '
               'VDD and VSS on %d and %d taps' % (signals, width, height, ' '.join(sorted(areas, key=BLOCKED.index)
                                                                                   if set(areas) <= set(BLOCKED) else areas),
                                                 len(lef_pins.get('VDD', {}).get('shapes', [])),
                                                 len(lef_pins.get('VSS', {}).get('shapes', []))))
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %s' % (NAME, summary))


if __name__ == '__main__':
    main()
