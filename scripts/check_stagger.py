#!/usr/bin/env python3
import argparse
import csv
import os
import statistics

from check_layout_run import ROOT, fail, parasitics_note, run_layout_script

NAME = 'stagger'
GROUPS = 4
MIN_OFFSET_NS = 2.0        # between neighbouring groups, both corners
MIN_RISE_TO_FALL_NS = 2.0  # any rising and falling edge of two groups, both corners
MAX_SPREAD_NS = 0.15       # within a group, fast corner
PENDING_KEY = NAME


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


def window_distance(low_a, high_a, low_b, high_b, period):
    # Signed distance on the shift period's circle between two windows of
    # arrival: negative where they overlap.
    distance = None
    for shift in (-period, 0.0, period):
        low = low_b + shift
        high = high_b + shift
        if high < low_a:
            here = low_a - high
        elif low > high_a:
            here = low - high_a
        else:
            here = -min(high - low_a, high_a - low)
        distance = here if distance is None else min(distance, here)
    return distance


def closest_rise_to_fall(groups, falls, period):
    # The rising-edge window of one group (earliest early to latest late
    # arrival) against the falling-edge window of another. The common path
    # carries a rising edge for one and a falling edge for the other, so no
    # reconvergence credit is given. The means are the groups' mean late
    # arrivals of each edge.
    closest = None
    for rising in range(GROUPS):
        rise_low = min(early for early, late, pin in groups[rising])
        rise_high = max(late for early, late, pin in groups[rising])
        rise_mean = statistics.mean(late for early, late, pin in groups[rising])
        for falling in range(GROUPS):
            if falling == rising:
                continue
            fall_low = min(early for early, late in falls[falling])
            fall_high = max(late for early, late in falls[falling])
            fall_mean = statistics.mean(late for early, late in falls[falling])
            worst = window_distance(rise_low, rise_high, fall_low, fall_high, period)
            means = window_distance(rise_mean, rise_mean, fall_mean, fall_mean, period)
            if closest is None or worst < closest[0]:
                closest = (worst, means, rising, falling)
    return closest


def listed_in_pending(path):
    if not os.path.exists(path):
        fail(NAME, 'no pending list at %s' % path)
    with open(path) as handle:
        return any(line.split()[:1] == [PENDING_KEY] for line in handle)


def main():
    parser = argparse.ArgumentParser(description='Clock arrival of each shift group, and the offsets between groups.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--spef-slow', default='')
    parser.add_argument('--spef-fast', default='')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    parser.add_argument('--pending', default=os.path.join(ROOT, 'signoff', 'pending'))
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
    # Every edge counts: a group's tree and its flops' clock pins switch on
    # the falling edge as on the rising one.
    rise_to_fall = []
    for corner, (groups, taps, falls, period) in results.items():
        worst, means, rising, falling = closest_rise_to_fall(groups, falls, period)
        spacing = max(worst, 0.0)
        print('%s closest rise to fall: worst pair %.3f ns%s, means %.3f ns (group %d rising, group %d falling, '
              '%.1f ns period)' % (corner, spacing, ', windows overlap by %.3f ns' % -worst if worst < 0 else '',
                                   means, rising, falling, period))
        figures.append('%s rise-to-fall %.3f (means %.3f, groups %d-%d)' % (corner, spacing, means, rising, falling))
        if spacing < MIN_RISE_TO_FALL_NS:
            rise_to_fall.append('%s rise-to-fall %.3f ns' % (corner, spacing))

    # VERDICT
    # A rise-to-fall miss listed in the pending list under the check's name
    # leaves the check open, as the sign-off command treats a listed item.
    summary = '; '.join(figures)
    basis = 'parasitics %s' % ', '.join(sorted(notes))
    limits = 'limits: offset >= %.2f ns, rise to fall >= %.2f ns, fast spread <= %.2f ns' % (
        MIN_OFFSET_NS, MIN_RISE_TO_FALL_NS, MAX_SPREAD_NS)
    listed = listed_in_pending(args.pending)
    if listed and not rise_to_fall:
        problems.append('row %s listed in %s, but every rise-to-fall spacing is met' % (PENDING_KEY, args.pending))
    if problems or (rise_to_fall and not listed):
        print('FAIL %s: %s (%s; %s; %s)' % (NAME, ', '.join(problems + rise_to_fall), limits, summary, basis))
        raise SystemExit(1)
    if rise_to_fall:
        print('OPEN %s: %s, listed in %s (%s; %s; %s)'
              % (NAME, ', '.join(rise_to_fall), args.pending, limits, summary, basis))
        return
    print('PASS %s: %s (%s; %s)' % (NAME, summary, limits, basis))


if __name__ == '__main__':
    main()
