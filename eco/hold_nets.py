"""Writes a DEF in which every net but the fix's is special, so that the router routes those alone."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('--nets', required=True, help='names of the nets to route, one a line')
parser.add_argument('--tech-lef', required=True)
parser.add_argument('--output', required=True)
args = parser.parse_args()


def fail(message):
    sys.exit('hold_nets: ' + message)


# WIRE WIDTHS
widths = {}
layer = None
with open(args.tech_lef) as handle:
    for line in handle:
        found = re.match(r'\s*LAYER\s+(\S+)', line)
        if found:
            layer = found.group(1)
        found = re.match(r'\s*WIDTH\s+([\d.]+)\s*;', line)
        if found and layer and layer not in widths:
            widths[layer] = float(found.group(1))
        if re.match(r'\s*END\s+\S+', line) and layer and line.split()[1] == layer:
            layer = None

with open(args.nets) as handle:
    routed = {line.strip().replace('\\', '') for line in handle if line.strip()}

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
rules = {}
ndr_section = re.search(r'^NONDEFAULTRULES.*?^END NONDEFAULTRULES', text, re.M | re.S)
if ndr_section:
    for name, body in re.findall(r'-\s+(\S+)(.*?);', ndr_section.group(0), re.S):
        rules[name] = {layer: int(width) for layer, width in re.findall(r'LAYER\s+(\S+)\s+WIDTH\s+(\d+)', body)}


def width_of(layer_name, rule):
    if rule and layer_name in rules.get(rule, {}):
        return rules[rule][layer_name]
    if layer_name not in widths:
        fail('no width for layer %s' % layer_name)
    return int(round(widths[layer_name] * units))


# WIRING OF ONE NET
# A regular wire extends half its width past each end unless the point gives
# its own extension; a special wire ends at its points. Every segment and
# patch is written as the rectangle that it covers.
POINT = r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)'


def convert(wiring, rule):
    shapes = []
    for part in re.split(r'\bNEW\b', wiring):
        tokens = part.strip()
        if not tokens:
            continue
        found = re.match(r'(\S+)\s+(.*)$', tokens, re.S)
        layer_name, rest = found.group(1), found.group(2)
        segment_rule = rule
        taper = re.match(r'(TAPER|TAPERRULE\s+(\S+))\s+', rest)
        if taper:
            segment_rule = taper.group(2)
            rest = rest[taper.end():]
        if re.search(r'\b(TAPER|TAPERRULE|STYLE|VIRTUAL|MASK)\b', rest):
            fail('wiring option not handled: %s' % tokens[:80])
        width = width_of(layer_name, segment_rule)
        points = []
        position = 0
        while position < len(rest):
            chunk = rest[position:].lstrip()
            position = len(rest) - len(chunk)
            if not chunk:
                break
            point = re.match(POINT, chunk)
            rect = re.match(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', chunk)
            via = re.match(r'([A-Za-z_]\S*)', chunk)
            if point:
                x = points[-1][0] if point.group(1) == '*' else int(point.group(1))
                y = points[-1][1] if point.group(2) == '*' else int(point.group(2))
                extension = int(point.group(3)) if point.group(3) else width // 2
                points.append((x, y, extension))
                position += point.end()
            elif rect:
                x, y = points[-1][0], points[-1][1]
                dx1, dy1, dx2, dy2 = map(int, rect.groups())
                shapes.append(('rect', layer_name, x + dx1, y + dy1, x + dx2, y + dy2))
                position += rect.end()
            elif via:
                x, y = points[-1][0], points[-1][1]
                shapes.append(('via', layer_name, x, y, via.group(1)))
                position += via.end()
            else:
                fail('unparsed wiring: %s' % chunk[:80])
        for first, second in zip(points, points[1:]):
            half = width // 2
            if first[1] == second[1]:
                low, high = sorted([first, second])
                shapes.append(('rect', layer_name, low[0] - low[2], low[1] - half,
                               high[0] + high[2], low[1] + width - half))
            elif first[0] == second[0]:
                low, high = sorted([first, second], key=lambda point: point[1])
                shapes.append(('rect', layer_name, low[0] - half, low[1] - low[2],
                               low[0] + width - half, high[1] + high[2]))
            else:
                fail('diagonal wire on %s' % layer_name)
    return shapes


def special_entry(header, shapes):
    lines = ['    ' + header]
    for _, layer_name, x1, y1, x2, y2 in (shape for shape in shapes if shape[0] == 'rect'):
        # The reader takes a rectangle as a wire, which needs one side even:
        # an odd one is written as two that overlap by one unit.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            pieces = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
        else:
            pieces = [(x1, y1, x2, y2)]
        for piece in pieces:
            lines.append('      + RECT %s ( %d %d ) ( %d %d )' % ((layer_name,) + piece))
    vias = [shape for shape in shapes if shape[0] == 'via']
    for index, (_, layer_name, x, y, via) in enumerate(vias):
        lines.append('      %s %s 0 ( %d %d ) %s' % ('+ ROUTED' if index == 0 else 'NEW', layer_name, x, y, via))
    lines[-1] += ' ;'
    return '\n'.join(lines) + '\n'


# NETS
nets_match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.M | re.S)
special_match = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', text, re.M | re.S)
if not nets_match or not special_match:
    fail('%s has no NETS or SPECIALNETS section' % args.def_file)
entries = re.findall(r'^\s*-\s.*?;\s*$', nets_match.group(2), re.M | re.S)
if len(entries) != int(nets_match.group(1)):
    fail('%d net entries read, %s declared' % (len(entries), nets_match.group(1)))

kept = []
held = []
found_routed = set()
for entry in entries:
    name = re.match(r'\s*-\s+(\S+)', entry).group(1).replace('\\', '')
    if name in routed:
        kept.append(entry.rstrip() + '\n')
        found_routed.add(name)
        continue
    parts = entry.strip().rstrip(';').split('+ ROUTED', 1)
    header = parts[0].strip()
    rule = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', header)
    header = re.sub(r'\+\s*NONDEFAULTRULE\s+\S+', '', header).strip()
    header = re.sub(r'\s+', ' ', header)
    shapes = convert(parts[1], rule.group(1) if rule else None) if len(parts) > 1 else []
    held.append(special_entry(header, shapes) if shapes else '    %s ;\n' % header)
missing = sorted(routed - found_routed)
if missing:
    fail('nets to route not in the DEF: %s' % ' '.join(missing))

special = 'SPECIALNETS %d ;\n%s%sEND SPECIALNETS\n' % (
    int(special_match.group(1)) + len(held), special_match.group(2), ''.join(held))
nets = 'NETS %d ;\n%sEND NETS\n' % (len(kept), ''.join(kept))
result = text[:special_match.start()] + special + text[special_match.end():nets_match.start()] + nets + \
    text[nets_match.end():]
with open(args.output, 'w') as handle:
    handle.write(result)
print('hold_nets: %d nets held as special wiring, %d left to route' % (len(held), len(kept)))
