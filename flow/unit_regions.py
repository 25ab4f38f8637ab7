#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import ROW_HEIGHT, read_settings  # noqa: E402

LARGE_NET = 40                      # nets with more pins carry no vote (clocks, resets, scan enable)
ROUNDS = 16                         # steps of logic between a cell and the registers it feeds
STEP_WEIGHT = 0.9
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK', 'CO', 'S', 'Z'}


def parse_netlist(path):
    """Instances of a flat netlist with their masters and the nets on their pins."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    for found in re.finditer(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', text, re.M | re.S):
        master, name, body = found.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = [(pin, net.strip().lstrip('\\').strip())
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body)]
        instances[name.lstrip('\\')] = (master, [(pin, net) for pin, net in pins if net and not net.startswith("1'")])
    if not instances:
        sys.exit('unit_regions: no instances in %s' % path)
    return instances


def main():
    parser = argparse.ArgumentParser(description='Placement region of every cell, by the unit that it serves.')
    parser.add_argument('netlist')
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'settings.tcl'))
    parser.add_argument('--floorplan', required=True, help="the floorplan generator's summary")
    parser.add_argument('--output', required=True, help='Tcl file to write')
    parser.add_argument('--summary', help='JSON file with the count of each region')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    rules = []
    for region, patterns in re.findall(r'(\w+)\s*\{([^}]*)\}', settings['PLACE_REGIONS']):
        for pattern in patterns.split():
            rules.append((re.compile(pattern.replace('.', r'\.').replace('*', '.*') + '$'), region))
    regions = list(dict.fromkeys(region for _, region in rules))

    def named_region(name):
        for pattern, region in rules:
            if pattern.match(name):
                return region
        return None

    instances = parse_netlist(args.netlist)
    region = {}
    for name, (master, _) in instances.items():
        if re.match(r'RM_IHPSG13_', master) or name.startswith('spare_'):
            continue
        region[name] = named_region(name)

    # Logic goes with the registers that it feeds: a cell without a unit in its
    # name takes the region of the named cells that its outputs reach through
    # other such cells, each step counting less. A first vote by neighbours
    # had put parts of the capture unit's next-state logic in the north
    # channel, where one path crossed both band rows four times.
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if name not in region:
            continue
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    reach = {name: collections.Counter({value: 1.0}) for name, value in region.items() if value}
    for _ in range(ROUNDS):
        updates = {}
        for name, value in region.items():
            if value is not None:
                continue
            votes = collections.Counter()
            for net in outputs[name]:
                sinks = loads[net]
                if len(sinks) > LARGE_NET:
                    continue
                for sink in sinks:
                    for key, weight in reach.get(sink, {}).items():
                        votes[key] += weight
            total = sum(votes.values())
            if total:
                updates[name] = collections.Counter({key: STEP_WEIGHT * weight / total for key, weight in votes.items()})
        if not updates:
            break
        reach.update(updates)
    for name, value in region.items():
        if value is None and name in reach:
            votes = reach[name]
            region[name] = max(sorted(votes), key=lambda key: votes[key])

    # What reaches no named cell (drivers of output pins and of the large
    # nets alone) takes the region that most of its neighbours have.
    members = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        if name in region:
            for _, net in pins:
                members[net].append(name)
    for _ in range(ROUNDS):
        updates = {}
        for name, value in region.items():
            if value is not None:
                continue
            votes = collections.Counter()
            for _, net in instances[name][1]:
                if len(members[net]) > LARGE_NET:
                    continue
                for other in members[net]:
                    if other != name and region.get(other):
                        votes[region[other]] += 1
            if votes:
                updates[name] = max(sorted(votes), key=lambda key: votes[key])
        if not updates:
            break
        region.update(updates)
    default = settings['PLACE_REGION_DEFAULT']
    unplaced = [name for name, value in region.items() if value is None]
    for name in unplaced:
        region[name] = default

    # Each region spans the core from one band row to the next, or to the core
    # edge, so that the north and south regions take in the free ends of the
    # north and south macro rows. The placer wants some rows outside every
    # region, so the top rows of the register port's gap are left out.
    floorplan = json.load(open(args.floorplan))
    core_x0, core_y0, core_x1, core_y1 = floorplan['core_um']
    spans = floorplan['channel_y_um']
    north_top = core_y1 - float(settings['PLACE_FREE_ROWS']) * ROW_HEIGHT
    boxes = {'north': (core_x0, spans['north'][0], core_x1, north_top),
             'central': (core_x0, spans['central'][0], core_x1, spans['central'][1]),
             'south': (core_x0, core_y0, core_x1, spans['south'][1])}
    if sorted(boxes) != sorted(regions):
        sys.exit('unit_regions: the regions %s are not the channels %s' % (' '.join(regions), ' '.join(boxes)))

    lines = ['# Generated by flow/unit_regions.py from the netlist and the floorplan; do not edit.', '',
             'set REGION_BOXES {']
    lines.extend('  %s {%.3f %.3f %.3f %.3f}' % ((name,) + boxes[name]) for name in regions)
    lines += ['}', '', 'set REGION_CELLS {']
    counts = collections.Counter(region.values())
    for name in regions:
        cells = sorted(cell for cell, value in region.items() if value == name)
        lines.append('  %s {' % name)
        lines.extend('    {%s}' % cell for cell in cells)
        lines.append('  }')
    lines.append('}')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if args.summary:
        with open(args.summary, 'w') as handle:
            json.dump({'cells': dict(counts), 'default_region_cells': len(unplaced)}, handle, indent=1)
    print('unit_regions: %s; %d cells without a unit went to %s' % (
        ', '.join('%s %d' % (name, counts[name]) for name in regions), len(unplaced), default))


if __name__ == '__main__':
    main()
