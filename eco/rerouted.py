"""Nets whose pins or wiring differ between two DEF files of the same design."""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(';'):
                text = ' '.join(entry)
                entry = []
                found = re.match(r'-\s+(\S+)', text)
                if not found:
                    sys.exit('rerouted: unparsed net entry in %s: %s' % (path, text[:80]))
                name = found.group(1).replace('\\', '')
                routing = text.split('+ ROUTED', 1)
                connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', routing[0])
                wiring = routing[1] if len(routing) > 1 else ''
                segments = sorted(part.strip().rstrip(';').strip() for part in re.split(r'\bNEW\b', wiring) if part.strip())
                nets[name] = (sorted(connections), segments)
    if not nets:
        sys.exit('rerouted: no NETS section in %s' % path)
    return nets


def changed_nets(start, result, renamed):
    """Nets added, and nets whose pins or wiring differ, with renamed instances mapped."""
    added = sorted(set(result) - set(start))
    removed = sorted(set(start) - set(result))
    connected = []
    rewired = []
    for name in sorted(set(start) & set(result)):
        pins = sorted((renamed.get(instance, instance), pin) for instance, pin in start[name][0])
        if pins != result[name][0]:
            connected.append(name)
        if start[name][1] != result[name][1]:
            rewired.append(name)
    return added, removed, connected, rewired


def read_renames(path):
    renamed = {}
    if path:
        with open(path) as handle:
            for line in handle:
                fields = re.findall(r'\{([^}]*)\}', line)
                if fields and fields[0] == 'rename':
                    renamed[fields[1]] = fields[2]
    return renamed


def check(start, result, touched, renamed, limit):
    added, removed, connected, rewired = changed_nets(start, result, renamed)
    changed = sorted(set(added) | set(connected) | set(rewired))
    faults = []
    if removed:
        faults.append('%d nets removed, first %s' % (len(removed), removed[0]))
    if touched is not None:
        outside = [name for name in changed if name not in touched]
        if outside:
            faults.append('%d nets changed that the fix does not touch, first %s' % (len(outside), outside[0]))
    if limit is not None and len(changed) > limit:
        faults.append('%d nets changed, more than %d' % (len(changed), limit))
    return added, removed, connected, rewired, faults


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('result')
    parser.add_argument('--list', help='file for the names of the changed nets')
    parser.add_argument('--touched', help='the nets that the fix may change, one a line; any other fails')
    parser.add_argument('--edits', help='the fix\'s edits, whose renames map the start\'s instance names')
    parser.add_argument('--max', type=int, help='most nets that may change')
    parser.add_argument('--bad', action='store_true', help='also check two bad copies of the result, which must fail')
    args = parser.parse_args()
    start = read_nets(args.start)
    result = read_nets(args.result)
    touched = None
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip().replace('\\', '') for line in handle if line.strip()}
    renamed = read_renames(args.edits)
    added, removed, connected, rewired, faults = check(start, result, touched, renamed, args.max)
    print('nets: %d in the start, %d in the result' % (len(start), len(result)))
    print('added %d, removed %d, connections changed %d, wiring changed %d' % (
        len(added), len(removed), len(connected), len(rewired)))
    for name in added:
        print('  added      %s' % name)
    for name in removed:
        print('  removed    %s' % name)
    for name in sorted(set(connected) | set(rewired)):
        print('  %-10s %s' % ('rewired' if name in rewired and name not in connected else
                              'connected' if name not in rewired else 'both', name))
    if args.list:
        with open(args.list, 'w') as handle:
            handle.write('\n'.join(sorted(set(added) | set(connected) | set(rewired))) + '\n')
    if args.bad:
        # A net that the fix does not touch, once with a wire moved and once
        # with a pin dropped; each copy must fail.
        untouched = sorted(name for name in result if (touched is None or name not in touched)
                           and result[name][1] and len(result[name][0]) > 1)[0]
        missed = []
        for case in ('wire_moved', 'pin_dropped'):
            copy = dict(result)
            pins, segments = copy[untouched]
            if case == 'wire_moved':
                copy[untouched] = (pins, sorted(segments[1:] + [segments[0] + ' ( 0 0 )']))
            else:
                copy[untouched] = (pins[1:], segments)
            case_faults = check(start, copy, touched, renamed, args.max)[4]
            print('bad input %-12s %s' % (case, 'fails as it must: ' + case_faults[0] if case_faults else 'DID NOT FAIL'))
            if not case_faults:
                missed.append(case)
        if missed:
            print('FAIL rerouted: bad inputs that did not fail: %s' % ' '.join(missed))
            sys.exit(1)
    if faults:
        print('FAIL rerouted: %s' % '; '.join(faults))
        sys.exit(1)
    print('PASS rerouted: %d nets changed%s' % (
        len(set(added) | set(connected) | set(rewired)), ', all of them the fix\'s' if touched is not None else ''))
