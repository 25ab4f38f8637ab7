#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

from check_layout_run import ROOT, fail

sys.path.insert(0, os.path.join(ROOT, 'flow'))
from handoff_rename import NAME_LINES, name_line, views  # noqa: E402

NAME = 'handoff_names'
KINDS = ('gds', 'lef', 'lib', 'v', 'def', 'spef', 'sdc', 'copy')
SHOWN = 20


def old_name(name):
    """The old name as a word of its own: not part of a longer name or of a file path."""
    return re.compile(r'(?<![\w/.$-])%s(?![\w.])' % re.escape(name))


def text_faults(kind, source, view, old, new):
    """A text view against its signed-off source: every line equal but the name lines, where only the name differs."""
    faults = []
    renamed = 0
    stale = old_name(old)
    with open(source) as first, open(view) as second:
        for number, (have, want) in enumerate(zip(second, first), 1):
            if len(faults) >= SHOWN:
                break
            if kind != 'copy' and old in want and name_line(kind, want.rstrip('\n'), old):
                match = name_line(kind, want.rstrip('\n'), old)
                expected = want[:match.start('name')] + new + want[match.end('name'):]
                if have == want:
                    faults.append('%s line %d still names %s: %s' % (view, number, old, have.strip()[:80]))
                elif have != expected:
                    faults.append('%s line %d: %s, not %s' % (view, number, have.strip()[:80], expected.strip()[:80]))
                else:
                    renamed += 1
                continue
            if have != want:
                faults.append('%s line %d differs from %s: %s' % (view, number, os.path.basename(source), have.strip()[:80]))
            elif kind != 'copy' and old in have and stale.search(have):
                faults.append('%s line %d names %s: %s' % (view, number, old, have.strip()[:80]))
        rest = (first.readline(), second.readline())
        if any(rest) and len(faults) < SHOWN:
            faults.append('%s and %s differ in length' % (view, source))
    count = NAME_LINES[kind][1] if kind != 'copy' else 0
    if not faults and count is not None and renamed != count:
        faults.append('%s has %d name lines renamed, not %d' % (view, renamed, count))
    return faults


def gds_faults(source, view, old, new):
    """The renamed layout against the signed-off one: one top cell under the new name, and
    every cell, layer, shape, label and instance the same once the top is named back."""
    faults = []
    reference = db.Layout()
    reference.read(source)
    layout = db.Layout()
    layout.read(view)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [new]:
        return ['%s has the top cells %s, not %s alone' % (view, tops, new)]
    if layout.cell(old) is not None:
        return ['%s holds a cell %s' % (view, old)]
    names = sorted(cell.name for cell in layout.each_cell() if cell.name != new)
    children = sorted(cell.name for cell in reference.each_cell() if cell.name != old)
    if names != children:
        faults.append('%s holds cells %s that %s does not, and lacks %s' % (
            view, sorted(set(names) - set(children))[:5], source, sorted(set(children) - set(names))[:5]))
    layout.cell(new).name = old
    differences = []
    diff = db.LayoutDiff()
    for event in ('polygon', 'path', 'box', 'text', 'edge'):
        for side in ('a', 'b'):
            setattr(diff, 'on_%s_in_%s_only' % (event, side),
                    lambda shape, *rest, event=event, side=side: differences.append((event, side, str(shape))))
    diff.on_instance_in_a_only = lambda instance, *rest: differences.append(('instance', 'a', str(instance)))
    diff.on_instance_in_b_only = lambda instance, *rest: differences.append(('instance', 'b', str(instance)))
    diff.on_begin_cell = lambda first, second: differences.append(('cell', '', first.name if first else '-'))
    if not diff.compare(reference, layout, db.LayoutDiff.Verbose):
        cell = '-'
        for event, side, text in differences:
            if event == 'cell':
                cell = text
                continue
            faults.append('%s: %s %s only in %s (cell %s)' % (view, event, text[:80], source if side == 'a' else view, cell))
            if len(faults) >= SHOWN:
                break
        if not faults:
            faults.append('%s differs from %s beyond its top cell name' % (view, source))
    return faults


def main():
    parser = argparse.ArgumentParser(description='Hand-off views against the signed-off views: only the cell name differs.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--signed', default=os.path.join(ROOT, 'build', 'handoff-signed'))
    parser.add_argument('--final', default=os.path.join(ROOT, 'build', 'final'))
    parser.add_argument('--gds', default=os.path.join(ROOT, 'build', 'gds', 'amur_acq.gds'))
    parser.add_argument('--chains', default=os.path.join(ROOT, 'build', 'final', 'scan_chains.txt'))
    parser.add_argument('--source-top', default='amur_acq')
    parser.add_argument('--top', default='amur_acq_compact')
    parser.add_argument('--kinds', default=' '.join(KINDS), help='the kinds of view to check, all by default')
    args = parser.parse_args()
    kinds = args.kinds.split()
    if set(kinds) - set(KINDS):
        fail(NAME, 'unknown kinds %s' % ' '.join(sorted(set(kinds) - set(KINDS))))

    pairs = [('gds', args.gds, args.top + '.gds')] + views(args.source_top, args.top, args.signed, args.final, args.chains)
    pairs = [(kind, source, os.path.join(args.handoff, view)) for kind, source, view in pairs if kind in kinds]
    for kind, source, view in pairs:
        for path in (source, view):
            if not os.path.exists(path):
                fail(NAME, 'no file %s' % path)

    # OTHER FILES
    # Every file of the hand-off folder is one of the views, so that no
    # stray copy under the old name goes out with them.
    if kinds == list(KINDS):
        expected = {os.path.relpath(view, args.handoff) for kind, source, view in pairs}
        found = {os.path.relpath(os.path.join(folder, name), args.handoff)
                 for folder, _, names in os.walk(args.handoff) for name in names}
        for name in sorted(found - expected):
            fail(NAME, '%s is no view of the hand-off' % os.path.join(args.handoff, name))

    problems = []
    for kind, source, view in pairs:
        if kind == 'gds':
            problems += gds_faults(source, view, args.source_top, args.top)
        else:
            problems += text_faults(kind, source, view, args.source_top, args.top)
    if problems:
        for problem in problems[:SHOWN]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %d views under %s equal to the signed-off views of %s but for %s' % (
        NAME, len(pairs), args.top, args.source_top,
        'the top cell name' if kinds == ['gds'] else 'the name lines'))


if __name__ == '__main__':
    main()
