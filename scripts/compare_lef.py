"""Compares two abstract LEF files of the block: header, every pin and the obstructions, in any order."""
import argparse
import os
import re
import sys

NAME = 'compare_lef'


def fail(message):
    print('FAIL %s: %s' % (NAME, message))
    sys.exit(1)


def blocks(path):
    """The macro's header lines, each PIN block by name, and the OBS block."""
    if not os.path.exists(path):
        fail('no LEF at %s' % path)
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    header = []
    pins = {}
    obstructions = []
    current = None
    body = []
    for line in lines:
        found = re.match(r'\s*PIN\s+(\S+)\s*$', line)
        if current is None and found:
            current = found.group(1)
            body = [line]
            continue
        if current is not None:
            body.append(line)
            if re.match(r'\s*END\s+%s\s*$' % re.escape(current), line):
                if current in pins:
                    fail('%s: pin %s twice' % (path, current))
                pins[current] = body
                current = None
            continue
        if re.match(r'\s*OBS\s*$', line) or obstructions and not obstructions[-1].strip() == 'END':
            obstructions.append(line)
            continue
        header.append(line)
    if current is not None:
        fail('%s: pin %s has no END' % (path, current))
    if not pins:
        fail('%s: no pin' % path)
    return header, pins, obstructions


def compare(first, second):
    header_a, pins_a, obs_a = blocks(first)
    header_b, pins_b, obs_b = blocks(second)
    faults = []
    if header_a != header_b:
        faults.append('the macro header differs')
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append('pin %s only in %s' % (name, first))
        elif name not in pins_a:
            faults.append('pin %s only in %s' % (name, second))
        elif pins_a[name] != pins_b[name]:
            faults.append('pin %s differs' % name)
    if obs_a != obs_b:
        faults.append('the obstructions differ')
    return faults, len(pins_a)


def bad_inputs(reference, work):
    """Copies of the reference with one change each, where the comparison must fail."""
    os.makedirs(work, exist_ok=True)
    with open(reference) as handle:
        text = handle.read()
    rect = re.search(r'RECT\s+(-?[\d.]+)', text)
    cases = {
        'pin_moved': text[:rect.start(1)] + '%.2f' % (float(rect.group(1)) + 0.48) + text[rect.end(1):],
        'pin_removed': re.sub(r'\n\s*PIN\s+(\S+)\n.*?\n\s*END\s+\1\n', '\n', text, count=1, flags=re.S),
        'obstruction_changed': re.sub(r'(OBS\s*\n\s*LAYER\s+)Metal1', r'\1Metal2', text, count=1),
    }
    missed = []
    for name, changed in cases.items():
        if changed == text:
            missed.append('%s (no change made)' % name)
            continue
        path = os.path.join(work, name + '.lef')
        with open(path, 'w') as handle:
            handle.write(changed)
        faults, _ = compare(reference, path)
        print('%-20s %s' % (name, 'fails as it must: ' + faults[0] if faults else 'DID NOT FAIL'))
        if not faults:
            missed.append(name)
    if missed:
        fail('bad inputs that did not fail: %s' % ' '.join(missed))
    print('PASS %s: %d bad inputs fail' % (NAME, len(cases)))


def main():
    parser = argparse.ArgumentParser(description='Two abstract LEF files of the block, equal pin by pin.')
    parser.add_argument('first')
    parser.add_argument('second', nargs='?')
    parser.add_argument('--bad', metavar='WORK', help='compare bad copies of the first file, written to WORK')
    args = parser.parse_args()
    if args.bad:
        bad_inputs(args.first, args.bad)
        return
    if not args.second:
        fail('two LEF files are needed')
    faults, pins = compare(args.first, args.second)
    if faults:
        fail('%d differences, first: %s' % (len(faults), faults[0]))
    print('PASS %s: %s equals %s (%d pins, obstructions and header)' % (NAME, args.first, args.second, pins))


if __name__ == '__main__':
    main()
