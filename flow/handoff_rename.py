#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

import klayout.db as db

CORNERS = ('slow', 'typical', 'fast')
MODES = ('func', 'shift', 'capture', 'mbist')

# NAME LINES
# The lines of each format that carry the design's name, where NAME stands
# for it. A view must hold exactly the count given, an SDC at most one. Every
# other line is copied as it is. A corner's library keeps its suffix.
NAME_LINES = {
    'lef': ([r'MACRO NAME', r'  FOREIGN NAME .*', r'END NAME'], 3),
    'lib': ([r'library \(NAME_\w+\) \{', r'  cell \("NAME"\) \{'], 2),
    'v': ([r'module NAME \(.*'], 1),
    'spef': ([r'\*DESIGN "NAME"'], 1),
    'def': ([r'DESIGN NAME ;'], 1),
    'sdc': ([r'current_design NAME'], None),
}


def name_line(kind, line, name):
    """The match of a name line of the format that carries the name given, or None."""
    for pattern in NAME_LINES[kind][0]:
        match = re.fullmatch(pattern.replace('NAME', '(?P<name>%s)' % re.escape(name), 1), line)
        if match:
            return match
    return None


def views(source_top, top, signed, final, chains):
    """(kind, source, view) of every text view, the view named after the new cell."""
    pairs = [('lef', os.path.join(signed, source_top + '.lef'), top + '.lef'),
             ('v', os.path.join(final, source_top + '.v'), top + '.v'),
             ('def', os.path.join(final, source_top + '.def'), top + '.def'),
             ('spef', os.path.join(final, source_top + '.spef'), top + '.spef')]
    for corner in CORNERS:
        pairs.append(('lib', os.path.join(signed, '%s_%s.lib' % (source_top, corner)), '%s_%s.lib' % (top, corner)))
    for corner in ('slow', 'fast'):
        pairs.append(('spef', os.path.join(final, '%s_%s.spef' % (source_top, corner)), '%s_%s.spef' % (top, corner)))
    for mode in MODES:
        for corner in CORNERS:
            pairs.append(('sdc', os.path.join(signed, 'constraints', '%s_%s_%s.sdc' % (source_top, mode, corner)),
                          os.path.join('constraints', '%s_%s_%s.sdc' % (top, mode, corner))))
    pairs.append(('copy', os.path.join(signed, source_top + '_spares.csv'), top + '_spares.csv'))
    pairs.append(('copy', chains, top + '_scan_chains.txt'))
    return pairs


def rename_text(kind, source, output, old, new):
    renamed = 0
    with open(source) as reader, open(output, 'w') as writer:
        for line in reader:
            match = name_line(kind, line.rstrip('\n'), old) if old in line else None
            if match:
                line = line[:match.start('name')] + new + line[match.end('name'):]
                renamed += 1
            writer.write(line)
    count = NAME_LINES[kind][1]
    if (count is None and renamed > 1) or (count is not None and renamed != count):
        sys.exit('handoff_rename: %d name lines in %s, %s expected' % (renamed, source, count or 'at most 1'))
    return renamed


def rename_gds(source, output, old, new):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [old] or layout.cell(new) is not None:
        sys.exit('handoff_rename: %s has the top cells %s, not %s alone' % (source, [cell.name for cell in tops], old))
    tops[0].name = new
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(description='Hand-off views under the cell name of the derivative.')
    parser.add_argument('--signed', required=True, help='views written from the signed-off database')
    parser.add_argument('--final', required=True, help='final stage folder')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--chains', required=True, help='scan chain file of the final stage')
    parser.add_argument('--source-top', default='amur_acq')
    parser.add_argument('--top', required=True, help='cell name of the views')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    pairs = views(args.source_top, args.top, args.signed, args.final, args.chains)
    for kind, source, view in pairs:
        if not os.path.exists(source):
            sys.exit('handoff_rename: no view %s' % source)
    os.makedirs(os.path.join(args.output, 'constraints'), exist_ok=True)

    rename_gds(args.gds, os.path.join(args.output, args.top + '.gds'), args.source_top, args.top)
    lines = 0
    for kind, source, view in pairs:
        if kind == 'copy':
            shutil.copyfile(source, os.path.join(args.output, view))
        else:
            lines += rename_text(kind, source, os.path.join(args.output, view), args.source_top, args.top)
    print('handoff_rename: %d views written to %s as %s, %d name lines changed'
          % (len(pairs) + 1, args.output, args.top, lines))


if __name__ == '__main__':
    main()
