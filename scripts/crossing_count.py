#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

TRACK_PITCH = 0.48                  # Metal2 and Metal4
TOP_PITCH = 3.28                    # TopMetal1
ADJUSTMENT = {'Metal2': 0.65, 'Metal4': 0.15, 'TopMetal1': 0.15}
MACRO = re.compile(r'RM_IHPSG13_')
TREE = re.compile(r'(clkbuf|clkload|clkroot|clk_trim|delaybuf)')


def fail(message):
    print('FAIL crossing_count: %s' % message)
    sys.exit(1)


def unescape(name):
    return name.replace('\\', '')


def cluster(name):
    """The unit of an instance, with the stage or bank where a unit spans channels."""
    name = unescape(name)
    parts = re.split(r'\.', name)
    if len(parts) == 1:
        return None
    unit = parts[0]
    if unit in ('u_ifft', 'u_fft') and len(parts) > 2 and parts[1].startswith(('g_stage', 'g_bank')):
        return '%s.%s' % (unit, parts[1])
    if unit == 'u_capture' and len(parts) > 2 and parts[1] in ('buffer0', 'buffer1', 'sample_side'):
        return '%s.%s' % (unit, parts[1])
    if unit == 'u_mbist' and len(parts) > 2 and parts[1].startswith('g_collar'):
        return 'u_mbist.collar'
    return unit


def read_def(path):
    units = None
    die = None
    components = {}
    pins = {}
    nets = []
    straps = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    die = [float(v) / units for v in re.findall(r'-?\d+', line)]
                elif line.startswith(('COMPONENTS ', 'PINS ', 'NETS ', 'SPECIALNETS ')):
                    section = line.split()[0]
                continue
            if line.startswith('END ' + section):
                if current is not None and section == 'NETS':
                    nets.append(current)
                current = None
                section = None
                continue
            words = line.split()
            if section == 'COMPONENTS':
                if words and words[0] == '-':
                    place = re.search(r'\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', line)
                    if not place:
                        continue
                    components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units,
                                            place.group(3))
            elif section == 'PINS':
                if words and words[0] == '-':
                    current = words[1]
                place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', line)
                if place and current:
                    pins[current] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == 'NETS':
                if words and words[0] == '-':
                    if current is not None:
                        nets.append(current)
                    current = [words[1], []]
                if current is not None and not line.lstrip().startswith(('+ ROUTED', 'NEW')):
                    for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line):
                        if instance == 'PIN':
                            current[1].append(('PIN', pin))
                        elif not re.match(r'-?\d', instance) and instance != '*':
                            current[1].append((instance, pin))
            elif section == 'SPECIALNETS':
                found = re.search(r'TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', line)
                if found:
                    width = int(found.group(1)) / units
                    x0 = int(found.group(2)) / units
                    x1 = x0 if found.group(4) == '*' else int(found.group(4)) / units
                    if abs(x1 - x0) < 1e-6:
                        straps.append((x0 - width / 2, x0 + width / 2))
    if units is None or die is None or not components or not nets:
        fail('%s does not parse as a placed DEF' % path)
    return die, components, pins, nets, straps


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for found in re.finditer(r'^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M | re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def macro_rows(components, sizes, core):
    boxes = []
    for name, (master, x, y, orient) in components.items():
        if MACRO.match(master):
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            boxes.append((name, x, y, x + width, y + height))
    boxes.sort(key=lambda box: box[2])
    rows = []
    for box in boxes:
        for row in rows:
            if box[2] < row['y1'] - 1 and box[4] > row['y0'] + 1:
                row['macros'].append(box)
                row['y0'] = min(row['y0'], box[2])
                row['y1'] = max(row['y1'], box[4])
                break
        else:
            rows.append({'macros': [box], 'y0': box[2], 'y1': box[4]})
    for row in rows:
        row['macros'].sort(key=lambda box: box[1])
        gaps = []
        x = core[0]
        for _, x0, _, x1, _ in row['macros']:
            if x0 - x > 1:
                gaps.append((x, x0))
            x = max(x, x1)
        if core[2] - x > 1:
            gaps.append((x, core[2]))
        row['gaps'] = gaps
    return sorted(rows, key=lambda row: -row['y0'])


def covered(span, intervals):
    total = 0.0
    for a, b in intervals:
        total += max(0.0, min(span[1], b) - max(span[0], a))
    return total


def main():
    parser = argparse.ArgumentParser(description='Nets that cross each macro row of a placed or routed DEF, by unit.')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True, help='macro LEF files')
    parser.add_argument('--top', type=int, default=12, help='unit pairs listed for each row')
    parser.add_argument('--json', help='write the counts and the unit connections here')
    args = parser.parse_args()

    die, components, pins, nets, straps = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    core = (die[0] + 9.6, die[1] + 3.78, die[2] - 9.6, die[3] - 3.78)
    rows = macro_rows(components, sizes, core)

    # UNITS OF THE CELLS
    # Cells without a unit in their name take the unit that most of their
    # neighbours on signal nets have, over a few rounds.
    unit = {name: cluster(name) for name in components}
    neighbours = collections.defaultdict(list)
    for name, terminals in nets:
        members = [instance for instance, _ in terminals if instance != 'PIN']
        if len(members) > 40:
            continue
        for member in members:
            neighbours[member].extend(m for m in members if m != member)
    for _ in range(6):
        updates = {}
        for name, label in unit.items():
            if label is not None or TREE.match(name):
                continue
            votes = collections.Counter(unit[n] for n in neighbours[name] if unit.get(n))
            if votes:
                updates[name] = votes.most_common(1)[0][0]
        if not updates:
            break
        unit.update(updates)
    for name in components:
        if unit[name] is None:
            unit[name] = 'clock tree' if TREE.match(name) else 'top'

    def position(instance, pin):
        if instance == 'PIN':
            return pins.get(pin)
        master, x, y, orient = components[instance]
        if MACRO.match(master):
            width, height = sizes[master]
            return (x + width / 2, y if orient in ('N', 'FN') else y + height)
        return (x, y + 1.89)

    def label(instance, pin):
        if instance == 'PIN':
            return 'pin ' + re.sub(r'\[\d+\]', '', pin)
        return unit[instance]

    # CROSSINGS OF EACH ROW
    report = {'rows': []}
    connections = collections.Counter()
    for name, terminals in nets:
        if name in ('VDD', 'VSS') or len(terminals) < 2:
            continue
        labels = sorted({label(i, p) for i, p in terminals})
        for a in range(len(labels)):
            for b in range(a + 1, len(labels)):
                connections[(labels[a], labels[b])] += 1
    for row in rows:
        pairs = collections.Counter()
        total = 0
        for name, terminals in nets:
            if name in ('VDD', 'VSS'):
                continue
            above, below = set(), set()
            for instance, pin in terminals:
                place = position(instance, pin)
                if place is None:
                    continue
                if place[1] >= row['y1'] - 0.5:
                    above.add(label(instance, pin))
                elif place[1] <= row['y0'] + 0.5:
                    below.add(label(instance, pin))
            if above and below:
                total += 1
                pairs['%s | %s' % ('+'.join(sorted(above)), '+'.join(sorted(below)))] += 1
        gaps = []
        for x0, x1 in row['gaps']:
            tracks = sum(int((x1 - x0) / TRACK_PITCH) * (1 - ADJUSTMENT[layer]) for layer in ('Metal2', 'Metal4'))
            gaps.append({'from_um': round(x0, 1), 'to_um': round(x1, 1), 'width_um': round(x1 - x0, 1),
                         'tracks': int(tracks)})
        macro_span = [(box[1], box[3]) for box in row['macros']]
        macro_width = sum(b - a for a, b in macro_span)
        strap_width = sum(covered(span, straps) for span in macro_span)
        top_tracks = int((macro_width - strap_width) / TOP_PITCH * (1 - ADJUSTMENT['TopMetal1']))
        entry = {'y_um': [round(row['y0'], 1), round(row['y1'], 1)],
                 'macros': [box[0] for box in row['macros']], 'gaps': gaps,
                 'gap_tracks': sum(g['tracks'] for g in gaps), 'topmetal1_tracks': top_tracks,
                 'crossing_nets': total, 'by_units': pairs.most_common()}
        report['rows'].append(entry)
        print('ROW y %.1f-%.1f: %s' % (row['y0'], row['y1'], ' '.join(re.sub(r'\.u_sram.*|\.u_bank', '', m)
                                                                        for m in entry['macros'])))
        print('  gaps: %s' % ', '.join('%.1f-%.1f (%.1f um, %d tracks)' % (g['from_um'], g['to_um'], g['width_um'],
                                                                            g['tracks']) for g in gaps))
        print('  tracks: %d in the gaps on Metal2 and Metal4, %d on TopMetal1 over the macros' % (
            entry['gap_tracks'], top_tracks))
        print('  crossing nets: %d' % total)
        for pair, count in pairs.most_common(args.top):
            print('    %5d  %s' % (count, pair))

    # CELL AREA OF EACH UNIT BY CHANNEL
    bands = []
    edges = [core[3]] + [v for row in rows for v in (row['y1'], row['y0'])] + [core[1]]
    for k in range(0, len(edges) - 1):
        bands.append((edges[k + 1], edges[k], 'channel' if k % 2 == 0 else 'row %d' % (k // 2)))
    counts = collections.defaultdict(collections.Counter)
    for name, (master, x, y, orient) in components.items():
        if MACRO.match(master):
            continue
        for y0, y1, band in bands:
            if y0 - 0.5 <= y < y1 + 0.5:
                counts[unit[name]]['%.0f-%.0f' % (y0, y1)] += 1
                break
    print('CELLS BY UNIT AND BAND (y from north to south)')
    for name in sorted(counts, key=lambda n: -sum(counts[n].values())):
        print('  %-28s %s' % (name, '  '.join('%s:%d' % item for item in sorted(
            counts[name].items(), key=lambda item: -float(item[0].split('-')[0])))))
    report['cells'] = {name: dict(value) for name, value in counts.items()}
    report['connections'] = [[a, b, n] for (a, b), n in connections.most_common()]
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(report, handle, indent=1)


if __name__ == '__main__':
    main()
