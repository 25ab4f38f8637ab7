#!/usr/bin/env python3
import argparse
import csv
import os
import statistics

from check_layout_run import ROOT, fail, parasitics_note, run_layout_script

NAME = 'stagger'
GROUPS = 4
MIN_OFFSET_NS = 2.0        # between neighbouring groups, both corners
MAX_SPREAD_NS = 0.15       # within a group, fast corner


def read_arrivals(path, corner):
    groups = {group: [] for group in range(GROUPS)}
    falls = {group: [] for group in range(GROUPS)}
    taps = {}
    period = None
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            if row['role'] == 'period':
                period = float(row['early_ns'])
                continue
            if row['role'] == 'tap':
                if row['early_ns'] == '-' or row['late_ns'] == '-':
                    fail(NAME, '%s: no rising clk arrival at the tap %s at the %s corner' % (path, row['pin'], corner))
                taps[int(row['group'])] = float(row['late_ns']) - float(row['early_ns'])
                continue
            if row['role'] != 'flop':
                continue
            if row['early_ns'] == '-' or row['late_ns'] == '-':
                fail(NAME, '%s: no rising clk arrival at %s at the %s corner' % (path, row['pin'], corner))
            groups[int(row['group'])].append((float(row['early_ns']), float(row['late_ns']), row['pin']))
            if row['fall_early_ns'] == '-' or row['fall_late_ns'] == '-':
                fail(NAME, '%s: no falling clk arrival at %s at the %s corner' % (path, row['pin'], corner))
            falls[int(row['group'])].append((float(row['fall_early_ns']), float(row['fall_late_ns'])))
    if period is None or period <= 0:
        fail(NAME, '%s: no clk period at the %s corner' % (path, corner))
    for group, flops in groups.items():
        if not flops:
            fail(NAME, 'group %d has no flop at the %s corner' % (group, corner))
    if sorted(taps) != list(range(GROUPS)):
        fail(NAME, '%s: branch taps of groups %s missing at the %s corner'
             % (path, sorted(set(range(GROUPS)) - set(taps)), corner))
    return groups, taps, falls, period


def closest_rise_to_fall(groups, falls, period):
    # Distance, on the shift period's circle, between the rising-edge window
    # of one group and the falling-edge window of another.
    closest = None
    for rising in range(GROUPS):
        rise_low = min(early for early, late, pin in groups[rising])
        rise_high = max(late for early, late, pin in groups[rising])
        for falling in range(GROUPS):
            if falling == rising:
                continue
            fall_low = min(early for early, late in falls[falling])
            fall_high = max(late for early, late in falls[falling])
            gap = None
            for shift in (-period, 0.0, period):
                low = fall_low + shift
                high = fall_high + shift
                if high < rise_low:
                    distance = rise_low - high
                elif low > rise_high:
                    distance = low - rise_high
                else:
                    distance = 0.0
                gap = distance if gap is None else min(gap, distance)
            if closest is None or gap < closest[0]:
                closest = (gap, rising, falling)
    return closest


def main():
    parser = argparse.ArgumentParser(description='Clock arrival of each shift group, and the offsets between groups.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--spef-slow', default='')
    parser.add_argument('--spef-fast', default='')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    args = parser.parse_args()

    # ARRIVALS
    results = {}
    notes = set()
    for corner, spef in (('slow', args.spef_slow), ('fast', args.spef_fast)):
        table = os.path.join(args.work, 'arrivals_%s.tsv' % corner)
        if os.path.exists(table):
            os.remove(table)
        text = run_layout_script(NAME, args.tool, 'clock_arrivals.tcl', os.path.join(args.work, '%s.log' % corner), {
            'CHECK_DEF': os.path.abspath(args.def_file), 'CHECK_SPEF': spef, 'CHECK_CORNER': corner,
            'CHECK_OUTPUT': table, 'SIGNOFF_MODE': 'shift'})
        notes.add(parasitics_note(text))
        if not os.path.exists(table):
            fail(NAME, 'no arrival table at the %s corner' % corner)
        results[corner] = read_arrivals(table, corner)

    # GROUPS AND OFFSETS
    problems = []
    figures = []
    for corner, (groups, taps, falls, period) in results.items():
        means = {}
        for group, flops in groups.items():
            lates = [late for early, late, pin in flops]
            means[group] = statistics.mean(lates)
            spread = max(lates) - min(lates)
            print('%s group %d: %d flops, mean %.3f ns, earliest %.3f, latest %.3f, spread %.3f ns'
                  % (corner, group, len(flops), means[group], min(early for early, late, pin in flops), max(lates), spread))
            if corner == 'fast' and spread > MAX_SPREAD_NS:
                problems.append('fast group %d spread %.3f ns' % (group, spread))
            if corner == 'fast':
                figures.append('spread%d %.3f' % (group, spread))
        for group in range(GROUPS - 1):
            latest = max(groups[group], key=lambda flop: flop[1])
            earliest = min(groups[group + 1], key=lambda flop: flop[0])
            mean_offset = means[group + 1] - means[group]
            # The early and late derates of the path that both groups share
            # describe one real delay, so their difference is given back.
            worst_offset = earliest[0] - latest[1] + taps[group]
            print('%s groups %d-%d: mean offset %.3f ns, worst pair %.3f ns with %.3f ns of common path (%s to %s)'
                  % (corner, group, group + 1, mean_offset, worst_offset, taps[group], latest[2], earliest[2]))
            figures.append('%s %d-%d mean %.3f worst %.3f' % (corner, group, group + 1, mean_offset, worst_offset))
            if min(mean_offset, worst_offset) < MIN_OFFSET_NS:
                problems.append('%s groups %d-%d offset %.3f ns' % (corner, group, group + 1, min(mean_offset, worst_offset)))

    # RISE TO FALL
    # A figure only: in shift the flops and the logic behind them switch on
    # rising edges alone, so falling edges are held to no spacing.
    for corner, (groups, taps, falls, period) in results.items():
        gap, rising, falling = closest_rise_to_fall(groups, falls, period)
        print('%s closest rise to fall: %.3f ns (group %d rising, group %d falling, %.1f ns period)'
              % (corner, gap, rising, falling, period))
        figures.append('%s rise-to-fall %.3f' % (corner, gap))

    summary = '; '.join(figures)
    basis = 'parasitics %s' % ', '.join(sorted(notes))
    if problems:
        print('FAIL %s: %s (limits: offset >= %.2f ns, fast spread <= %.2f ns; %s; %s)'
              % (NAME, ', '.join(problems), MIN_OFFSET_NS, MAX_SPREAD_NS, summary, basis))
        raise SystemExit(1)
    print('PASS %s: %s (limits: offset >= %.2f ns, fast spread <= %.2f ns; %s)'
          % (NAME, summary, MIN_OFFSET_NS, MAX_SPREAD_NS, basis))


if __name__ == '__main__':
    main()
