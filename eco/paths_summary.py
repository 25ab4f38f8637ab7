"""Worst setup and hold slack through the fix's nets, by mode and corner."""
import csv
import sys

rows = list(csv.DictReader(open(sys.argv[1]), delimiter='\t'))
if not rows:
    sys.exit('paths_summary: no rows in %s' % sys.argv[1])
print('%-8s %-5s %12s %-34s %12s %s' % ('mode', 'corner', 'setup (ns)', 'through', 'hold (ns)', 'through'))
for mode in ('func', 'shift', 'capture', 'mbist'):
    for corner in ('slow', 'fast'):
        scene = [row for row in rows if row['mode'] == mode and row['corner'] == corner]
        if not scene:
            sys.exit('paths_summary: no rows for %s %s' % (mode, corner))
        best = {}
        for side in ('setup_ns', 'hold_ns'):
            timed = [row for row in scene if row[side] != '-']
            best[side] = min(timed, key=lambda row: float(row[side])) if timed else None
        print('%-8s %-5s %12s %-34s %12s %s' % (
            mode, corner,
            best['setup_ns']['setup_ns'] if best['setup_ns'] else '-',
            best['setup_ns']['net'] if best['setup_ns'] else '',
            best['hold_ns']['hold_ns'] if best['hold_ns'] else '-',
            best['hold_ns']['net'] if best['hold_ns'] else ''))
