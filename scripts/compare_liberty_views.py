#!/usr/bin/env python3
"""Arcs of two sets of Liberty views of one block, side by side.

For each corner, every arc of the new view against the same arc of the old
one, read at the point where the Liberty check reads it (zero clock and data
slew, the specification's 20 fF on outputs), and the largest move anywhere in
the arc's tables. Prints the arcs that move most and each corner's worst move,
for the run record of a release that rewrites the views.
"""
import argparse
import os

from check_handoff_liberty import LOAD_PF, lookup, numbers, parse_liberty

CORNERS = ('slow', 'typical', 'fast')
TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')


def arcs(path):
    """{(pin, related pin, timing type, table): (value at the check's point, grid)}."""
    library = parse_liberty(path)
    templates = {template.args[0]: template.attributes for template in library.find('lu_table_template')}
    point = {'input_net_transition': 0.0, 'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
             'total_output_net_capacitance': LOAD_PF}
    found = {}
    cell = library.find('cell')[0]
    pins = list(cell.find('pin'))
    for bus in cell.find('bus'):
        pins += bus.find('pin')
    for pin in pins:
        for timing in pin.find('timing'):
            related = timing.attributes.get('related_pin', '')
            kind = timing.attributes.get('timing_type', 'combinational')
            # A report output has two groups of one arc, the early one marked
            # by its condition.
            if timing.attributes.get('sdf_cond'):
                kind += ' early'
            for name in TABLES:
                for table in timing.find(name):
                    key = (pin.args[0], related, kind, name)
                    if key in found:
                        raise SystemExit('%s: arc %s twice' % (path, key))
                    grid = numbers(table.attributes['values'])
                    value = grid[0][0] if sum(len(row) for row in grid) == 1 else lookup(table, templates, point)
                    found[key] = (value, grid)
    return found


def main():
    parser = argparse.ArgumentParser(description='Arcs of two sets of Liberty views, side by side.')
    parser.add_argument('--old', required=True, help='folder of the earlier views')
    parser.add_argument('--new', required=True, help='folder of the new views')
    parser.add_argument('--top', default='amur_acq_compact')
    parser.add_argument('--count', type=int, default=8, help='arcs listed for each corner')
    parser.add_argument('--output', help='file for every arc of every corner')
    args = parser.parse_args()

    rows = []
    for corner in CORNERS:
        old = arcs(os.path.join(args.old, '%s_%s.lib' % (args.top, corner)))
        new = arcs(os.path.join(args.new, '%s_%s.lib' % (args.top, corner)))
        if set(old) != set(new):
            raise SystemExit('%s: the views have different arcs: %s' % (corner, sorted(set(old) ^ set(new))[:4]))
        for key in sorted(old):
            (old_value, old_grid), (new_value, new_grid) = old[key], new[key]
            shape = [len(row) for row in old_grid] == [len(row) for row in new_grid]
            table_move = max(abs(b - a) for row_a, row_b in zip(old_grid, new_grid) for a, b in zip(row_a, row_b)) \
                if shape else float('nan')
            rows.append((corner,) + key + (old_value, new_value, new_value - old_value, table_move))

    if args.output:
        with open(args.output, 'w') as handle:
            for row in rows:
                handle.write('%-8s %-20s %-8s %-14s %-16s old %8.4f new %8.4f move %8.4f table %8.4f\n' % row)
    for corner in CORNERS:
        mine = [row for row in rows if row[0] == corner]
        mine.sort(key=lambda row: -abs(row[7]))
        print('%s: %d arcs; at the check point the largest move %+.4f ns (%s %s %s), largest anywhere in a table %.4f ns'
              % (corner, len(mine), mine[0][7], mine[0][1], mine[0][3], mine[0][4], max(row[8] for row in mine)))
        for row in mine[:args.count]:
            print('  %-20s %-8s %-14s %-16s old %8.4f new %8.4f move %+8.4f' % row[1:8])


if __name__ == '__main__':
    main()
