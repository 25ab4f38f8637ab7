#!/usr/bin/env python3
import argparse
import re
import sys

FIELDS = {
    'CUTSIZE': 2,
    'LAYERS': 3,
    'CUTSPACING': 2,
    'ENCLOSURE': 4,
    'ROWCOL': 2,
    'ORIGIN': 2,
    'OFFSET': 4,
}


def shapes(name, text):
    """Fixed shapes of a via that a DEF defines by a generate rule."""
    values = {}
    for key, count in FIELDS.items():
        match = re.search(r'\+\s*%s\s+((?:\S+\s+){%d})' % (key, count), text + ' ')
        if match:
            values[key] = match.group(1).split()
    missing = [key for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL') if key not in values]
    if missing:
        sys.exit('def_vias: via %s lacks %s' % (name, ' '.join(missing)))
    if 'PATTERN' in text:
        sys.exit('def_vias: via %s has a cut pattern, which this script does not draw' % name)

    cut_x, cut_y = map(int, values['CUTSIZE'])
    bottom, cut, top = values['LAYERS']
    space_x, space_y = map(int, values['CUTSPACING'])
    bottom_x, bottom_y, top_x, top_y = map(int, values['ENCLOSURE'])
    rows, columns = map(int, values['ROWCOL'])
    origin_x, origin_y = map(int, values.get('ORIGIN', ['0', '0']))
    bottom_dx, bottom_dy, top_dx, top_dy = map(int, values.get('OFFSET', ['0'] * 4))

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    rects = [
        (bottom, left - bottom_x + bottom_dx, low - bottom_y + bottom_dy,
         left + width + bottom_x + bottom_dx, low + height + bottom_y + bottom_dy),
        (top, left - top_x + top_dx, low - top_y + top_dy,
         left + width + top_x + top_dx, low + height + top_y + top_dy),
    ]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    return '    - %s\n%s ;\n' % (name, '\n'.join(
        '      + RECT %s ( %d %d ) ( %d %d )' % rect for rect in rects))


def main():
    parser = argparse.ArgumentParser(description='Write the generated vias of a DEF as fixed shapes.')
    parser.add_argument('def_file')
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r'^VIAS\s+\d+\s*;\s*\n(.*?)^END VIAS', text, re.S | re.M)
    if not section:
        return

    converted = 0
    body = []
    for statement in re.findall(r'-\s.*?;', section.group(1), re.S):
        name = statement.split()[1]
        if 'VIARULE' in statement:
            body.append(shapes(name, statement))
            converted += 1
        else:
            body.append('    %s\n' % statement.strip())
    text = text[:section.start(1)] + ''.join(body) + text[section.end(1):]
    with open(args.def_file, 'w') as handle:
        handle.write(text)
    print('def_vias: %d generated vias written as fixed shapes' % converted)


if __name__ == '__main__':
    main()
