#!/usr/bin/env python3
"""Closest edge spacing of the shift groups for other delay steps, scaled from the arrivals of a layout."""
import argparse
import csv
import itertools
import os

GROUPS = 4
MIN_SPACING_NS = 2.0


# ARRIVALS
# Per corner: the window of each edge (earliest early, latest late arrival
# over the group's flops) and the tap arrivals, from the stagger check's
# tables of a layout with equal steps of the given number of cells.
def read_windows(path):
    windows = {}
    taps = {}
    period = None
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            if row['role'] == 'period':
                period = float(row['early_ns'])
            elif row['role'] == 'tap':
                taps[int(row['group'])] = (float(row['early_ns']), float(row['late_ns']))
            elif row['role'] == 'flop':
                group = windows.setdefault(int(row['group']), {'rise': [], 'fall': []})
                group['rise'].append((float(row['early_ns']), float(row['late_ns'])))
                group['fall'].append((float(row['fall_early_ns']), float(row['fall_late_ns'])))
    if period is None or sorted(windows) != list(range(GROUPS)) or sorted(taps) != list(range(GROUPS)):
        raise SystemExit('%s: not a complete arrival table' % path)
    edges = {}
    for group, flops in windows.items():
        for edge, values in flops.items():
            edges[group, edge] = (min(early for early, late in values), max(late for early, late in values))
    return edges, taps, period


# LINEAR MODEL
# Each bound moves by a fixed delay a cell: the slope from group 0 to group
# 3, whose paths differ by three steps.
def fit(edges, taps, cells):
    model = {}
    for edge in ('rise', 'fall'):
        for bound in (0, 1):
            base = edges[0, edge][bound]
            model[edge, bound] = (base, (edges[GROUPS - 1, edge][bound] - base) / (3 * cells))
    for bound in (0, 1):
        base = taps[0][bound]
        model['tap', bound] = (base, (taps[GROUPS - 1][bound] - base) / (3 * cells))
    return model


def distance(low_a, high_a, low_b, high_b, period):
    result = None
    for shift in (-period, 0.0, period):
        low = low_b + shift
        high = high_b + shift
        if high < low_a:
            here = low_a - high
        elif low > high_a:
            here = low - high_a
        else:
            here = -min(high - low_a, high_a - low)
        result = here if result is None else min(result, here)
    return result


# Closest spacing of two edges of different groups. Pairs of like edges get
# back the common path up to the earlier group's tap, as the stagger check
# gives it; a rising against a falling edge gets none.
def closest(model, period, cumulative):
    def value(key, bound, cells):
        base, slope = model[key, bound]
        return base + slope * cells

    worst = None
    for first, second in itertools.permutations(range(GROUPS), 2):
        tap_cells = cumulative[min(first, second)]
        credit = value('tap', 1, tap_cells) - value('tap', 0, tap_cells)
        for edge_a, edge_b in (('rise', 'rise'), ('rise', 'fall'), ('fall', 'fall')):
            low_a = value(edge_a, 0, cumulative[first])
            high_a = value(edge_a, 1, cumulative[first])
            low_b = value(edge_b, 0, cumulative[second])
            high_b = value(edge_b, 1, cumulative[second])
            spacing = distance(low_a, high_a, low_b, high_b, period) + (credit if edge_a == edge_b else 0.0)
            worst = spacing if worst is None else min(worst, spacing)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--arrivals', required=True, help='folder of the stagger check with arrivals_slow.tsv and arrivals_fast.tsv')
    parser.add_argument('--cells', type=int, default=12, help='cells a step in that layout')
    parser.add_argument('--steps', nargs='*', default=[], help='step choices to report, such as 13,13,13 or 17,10,16')
    parser.add_argument('--most', type=int, default=24, help='largest step searched, in cells')
    args = parser.parse_args()

    corners = {}
    for corner in ('slow', 'fast'):
        edges, taps, period = read_windows(os.path.join(args.arrivals, 'arrivals_%s.tsv' % corner))
        corners[corner] = (fit(edges, taps, args.cells), period)

    def spacings(steps):
        cumulative = [0]
        for step in steps:
            cumulative.append(cumulative[-1] + step)
        return {corner: closest(model, period, cumulative) for corner, (model, period) in corners.items()}

    for text in args.steps:
        steps = [int(word) for word in text.split(',')]
        figures = spacings(steps)
        print('steps %s: slow %.3f ns, fast %.3f ns' % (text, figures['slow'], figures['fast']))

    best = None
    for steps in itertools.product(range(1, args.most + 1), repeat=GROUPS - 1):
        figures = spacings(steps)
        score = min(figures.values())
        if best is None or score > best[0]:
            best = (score, steps, figures)
    score, steps, figures = best
    print('best of steps 1 to %d cells: %s, slow %.3f ns, fast %.3f ns (%s 2 ns)'
          % (args.most, ','.join(str(step) for step in steps), figures['slow'], figures['fast'],
             'meets' if score >= MIN_SPACING_NS else 'under'))


if __name__ == '__main__':
    main()
