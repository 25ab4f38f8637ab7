"""Nets whose wiring differs between two DEF files of the same design."""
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


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('result')
    parser.add_argument('--list', help='file for the names of the changed nets')
    args = parser.parse_args()
    start = read_nets(args.start)
    result = read_nets(args.result)
    added = sorted(set(result) - set(start))
    removed = sorted(set(start) - set(result))
    connected = sorted(name for name in set(start) & set(result) if start[name][0] != result[name][0])
    rewired = sorted(name for name in set(start) & set(result) if start[name][1] != result[name][1])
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
