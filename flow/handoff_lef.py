#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

SUPPLIES = ('VDD', 'VSS')


def nanometres(value):
    return int(round(float(value) * 1000))


def microns(value):
    return ('%.3f' % (value / 1000)).rstrip('0').rstrip('.')


def layer_spacing(tech_lef):
    """Least spacing of each routing layer, from SPACING or the first entry of its spacing table."""
    spacing = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == 'SPACING' and len(words) > 1 and re.match(r'[\d.]+$', words[1]):
                spacing[layer] = min(spacing.get(layer, 10 ** 9), nanometres(words[1]))
            elif layer and words[0] == 'WIDTH' and len(words) > 2 and float(words[1]) == 0.0:
                spacing[layer] = min(spacing.get(layer, 10 ** 9), nanometres(words[2]))
    return spacing


def subtract(box, holes):
    """Rectangles that cover box less the holes, cut into horizontal slabs and joined again upward."""
    x0, y0, x1, y1 = box
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    levels = sorted({y0, y1} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    done = []
    open_rects = {}
    for bottom, top in zip(levels, levels[1:]):
        spans = []
        x = x0
        for left, right in sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and hole[3] > bottom):
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < x1:
            spans.append((x, x1))
        following = {}
        for span in spans:
            start = open_rects.pop(span, bottom)
            following[span] = start
        for (left, right), start in open_rects.items():
            done.append((left, start, right, bottom))
        open_rects = following
    for (left, right), start in open_rects.items():
        done.append((left, start, right, y1))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def read_pins(lines):
    """Shapes of every pin by layer: {pin: [(layer, rect)]}."""
    pins = {}
    name = layer = None
    for line in lines:
        words = line.split()
        if line.startswith('  PIN '):
            name = words[1]
            pins[name] = []
        elif name and line.startswith('  END ') and words[1] == name:
            name = None
        elif name and words[:1] == ['LAYER']:
            layer = words[1]
        elif name and words[:1] == ['RECT']:
            pins[name].append((layer, tuple(nanometres(value) for value in words[1:5])))
    return pins


def main():
    parser = argparse.ArgumentParser(description='Supply pins on the taps and obstructions opened around the pins of an abstract LEF.')
    parser.add_argument('abstract')
    parser.add_argument('--sources', required=True, help='power_sources.toml of the floorplan')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    with open(args.abstract) as handle:
        lines = handle.read().splitlines()
    with open(args.sources, 'rb') as handle:
        sources = tomllib.load(handle)['sources']
    spacing = layer_spacing(args.tech_lef)

    size = next((line.split() for line in lines if line.strip().startswith('SIZE ')), None)
    if size is None:
        sys.exit('handoff_lef.py: %s has no SIZE' % args.abstract)
    width, height = nanometres(size[1]), nanometres(size[3])
    die = (0, 0, width, height)
    pins = read_pins(lines)

    # SUPPLY PINS
    # Each tap lands on a TopMetal1 strap of its net. The pin is the strap's
    # width from the die edge to twice the tap's inset, centred on the tap.
    taps = {}
    for net in SUPPLIES:
        straps = [rect for layer, rect in pins.get(net, []) if layer == 'TopMetal1' and rect[3] - rect[1] > height // 2]
        taps[net] = []
        for layer, x, y in sources[net]:
            x, y = nanometres(x), nanometres(y)
            strap = next((rect for rect in straps if rect[0] <= x <= rect[2]), None)
            if layer != 'TopMetal1' or strap is None:
                sys.exit('handoff_lef.py: no TopMetal1 strap of %s under the tap at (%s, %s)' % (net, microns(x), microns(y)))
            inset = min(y, height - y)
            bottom = 0 if y < height // 2 else height - 2 * inset
            taps[net].append(('TopMetal1', (strap[0], bottom, strap[2], bottom + 2 * inset)))
        pins[net] = taps[net]

    # OBSTRUCTIONS
    # Each closed layer is opened around the pins on it by the layer's least
    # spacing, so that a wire of the chip can reach a pin from outside.
    holes = {}
    for shapes in pins.values():
        for layer, (a, b, c, d) in shapes:
            grow = spacing.get(layer, 0)
            holes.setdefault(layer, []).append((a - grow, b - grow, c + grow, d + grow))

    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if line.startswith('  PIN ') and words[1] in SUPPLIES:
            net = words[1]
            while not lines[index].strip().startswith('PORT'):
                output.append(lines[index])
                index += 1
            while lines[index] != '  END %s' % net:
                index += 1
            output.append('    PORT')
            output.append('      LAYER TopMetal1 ;')
            for layer, rect in taps[net]:
                output.append('        RECT  %s ;' % ' '.join(microns(value) for value in rect))
            output.append('    END')
            output.append(lines[index])
        elif line == '  OBS':
            closed = []
            index += 1
            while lines[index] != '  END':
                if lines[index].split()[:1] == ['LAYER']:
                    closed.append(lines[index].split()[1])
                index += 1
            output.append(line)
            for layer in closed:
                output.append('    LAYER %s ;' % layer)
                for rect in subtract(die, holes.get(layer, [])):
                    output.append('     RECT  %s ;' % ' '.join(microns(value) for value in rect))
            output.append(lines[index])
        else:
            output.append(line)
        index += 1

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(output) + '\n')


if __name__ == '__main__':
    main()
