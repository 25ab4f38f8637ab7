#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts', 'check_floorplan.py')
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'settings.tcl')
sys.path.insert(0, os.path.dirname(CHECK))
import check_floorplan as check  # noqa: E402


def component(text, pattern):
    match = re.search(r'^(\s*- (%s) (RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;)' % pattern, text, re.M)
    if not match:
        raise SystemExit('bad_inputs: no macro matches %s' % pattern)
    return match


def move(text, pattern, x, y, orient=None):
    match = component(text, pattern)
    line = match.group(1)
    new = line.replace('( %s %s ) %s' % (match.group(4), match.group(5), match.group(6)),
                       '( %d %d ) %s' % (x, y, orient or match.group(6)))
    return text.replace(line, new)


# BAD INPUTS
# Each takes the placed DEF and returns a copy with one fault.

def too_few_cells(text):
    head, body, tail = re.split(r'(?=^COMPONENTS)|(?<=^END COMPONENTS)', text, flags=re.M)[0:3]
    lines = [line for line in body.splitlines(True) if not re.match(r'\s*- \S+ sg13g2_', line)]
    return head + ''.join(lines) + tail


def row_under_macro(text):
    band = component(text, r'u_fft\.g_bank\\\[0\\\]\S*')
    x, y = int(band.group(4)), int(band.group(5))
    row = 'ROW ROW_INSIDE_BAND0 CoreSite %d %d N DO 100 BY 1 STEP 480 0 ;\n' % (x + 100000, y + 100000)
    return re.sub(r'^(ROW )', row + r'\1', text, count=1, flags=re.M)


def sample_pin_east(text):
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    width = int(die.group(3))
    return re.sub(r'(- smp_i\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\S+',
                  lambda m: '%s%d %s%sW' % (m.group(1), width, m.group(3), m.group(4)), text, count=1, flags=re.S)


def band_flipped(text):
    band = component(text, r'u_fft\.g_bank\\\[5\\\]\S*')
    return move(text, re.escape(band.group(2)), int(band.group(4)), int(band.group(5)), 'N')


def captures_swapped(text):
    first = component(text, r'u_capture\S*buffer0\S*')
    second = component(text, r'u_capture\S*buffer1\S*')
    text = move(text, re.escape(first.group(2)), int(second.group(4)), int(second.group(5)))
    return move(text, re.escape(second.group(2)), int(first.group(4)), int(first.group(5)))


def macro_off_grid_and_overlapping(text):
    delay = component(text, r'u_ifft\S*u_macro')
    neighbour = component(text, r'u_fft\.g_bank\\\[7\\\]\S*')
    return move(text, re.escape(delay.group(2)), int(neighbour.group(4)) + 2, int(neighbour.group(5)) + 2)


def shape_on_top_metal2(text):
    return re.sub(r'(- VDD \+ NET VDD .*?\+ LAYER )TopMetal1', r'\1TopMetal2', text, count=1, flags=re.S)


def chain_start(text, chain):
    """The net on scan_in[chain] and the flop whose SCD it feeds."""
    net = re.search(r'^    - (\S+) [^;]*?\( PIN scan_in\[%d\] \)[^;]*;' % chain, text, re.M | re.S)
    flop = re.search(r'\( (\S+) SCD \)', net.group(0))
    return net, flop.group(1)


def chain_cut(text):
    """Takes the first flop of chain 0 off its scan input."""
    net, flop = chain_start(text, 0)
    cut = net.group(0).replace('( %s SCD )' % flop, '')
    return text.replace(net.group(0), cut, 1)


def chain_shortened(text):
    """Passes the first two flops of chain 0 by, so that chain 0 is two flops shorter than others."""
    for _ in range(2):
        with tempfile.NamedTemporaryFile('w', suffix='.def') as handle:
            handle.write(text)
            handle.flush()
            design = check.read_def(handle.name)
        sinks = {}
        drivers = {}
        for net, pins in design['nets'].items():
            for instance, pin in pins:
                sinks.setdefault(net, []).append((check.unescape(instance), pin))
                drivers[(check.unescape(instance), pin)] = net
        family = re.sub(r'_\d+$', '_', check.read_settings(SETTINGS)['SCAN_FLOP_CELL'])
        start, flop = chain_start(text, 0)
        following = check.chain_targets(design, sinks, drivers, drivers[(check.unescape(flop), 'Q')], family)[0][0]
        following = re.sub(r'([\[\]])', r'\\\1', following)
        feed = re.search(r'^    - \S+ [^;]*?\( %s SCD \)[^;]*;' % re.escape(following), text, re.M | re.S)
        text = text.replace(feed.group(0), feed.group(0).replace('( %s SCD )' % following, ''), 1)
        start, _ = chain_start(text, 0)
        text = text.replace(start.group(0), start.group(0).replace('( %s SCD )' % flop, '( %s SCD )' % following), 1)
    return text


CASES = [
    # name, mutation, check options, check expected to fail
    ('utilization far under target', too_few_cells, [], 'utilization'),
    ('row inside a macro keep-out', row_under_macro, [], 'keep-outs'),
    ('sample pin on the east edge', sample_pin_east, [], 'pin sides'),
    ('band 5 not mirrored', band_flipped, [], 'macro orientation'),
    ('capture buffers swapped', captures_swapped, [], 'macro rows'),
    ('delay macro off grid over band 7', macro_off_grid_and_overlapping, [], 'macros legal'),
    ('supply pin on TopMetal2', shape_on_top_metal2, [], 'routing layers'),
    ('scan chain cut', chain_cut, ['--scan'], 'chains'),
    ('chains unbalanced', chain_shortened, ['--scan'], 'chains'),
]


def run_check(path, options):
    result = subprocess.run([sys.executable, CHECK, path] + options, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description='Runs the floorplan check on faulty copies of a placed DEF.')
    parser.add_argument('def_file')
    args = parser.parse_args()
    good = open(args.def_file).read()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        # The chain tracer must also accept the stitched design as it is.
        cases = CASES + [('chains as stitched', lambda text: text, ['--scan'], None)]
        for name, mutate, options, expected in cases:
            path = os.path.join(folder, re.sub(r'\W+', '_', name) + '.def')
            with open(path, 'w') as handle:
                handle.write(mutate(good))
            status, output = run_check(path, options)
            if expected:
                ok = status == 1 and re.search(r'^FAIL %s:' % expected, output, re.M)
                line = next((l for l in output.splitlines() if l.startswith('FAIL %s:' % expected)), 'no failure')
            else:
                ok = re.search(r'^PASS chains:', output, re.M)
                line = next((l for l in output.splitlines() if ' chains:' in l), 'no chain line')
            print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, line))
            passed += bool(ok)
            failed += not ok
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
