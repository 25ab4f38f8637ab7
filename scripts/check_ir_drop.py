#!/usr/bin/env python3
import argparse
import os
import re
import tomllib

from check_layout_run import ROOT, fail, parasitics_note, run_layout_script

NAME = 'ir_drop'
SUPPLY_V = 1.2               # typical corner
LIMIT_PCT = 2.0              # of the supply, each rail
SOURCE_SIZE_UM = 10.0


def read_sources(path):
    if not os.path.exists(path):
        fail(NAME, 'no configuration at %s' % path)
    with open(path, 'rb') as handle:
        power = tomllib.load(handle).get('power', {})
    sources = power.get('sources', {})
    for net in ('VDD', 'VSS'):
        if not sources.get(net):
            fail(NAME, '%s lists no power sources for %s' % (path, net))
    return sources


def main():
    parser = argparse.ArgumentParser(description='Static drop of each rail in shift, fed at the TopMetal2 taps.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff', 'amur_acq_compact.toml'))
    parser.add_argument('--spef', default='')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--tool', default='openroad')
    args = parser.parse_args()

    # SOURCES
    sources = read_sources(args.config)
    os.makedirs(args.work, exist_ok=True)
    for net, points in sources.items():
        voltage = SUPPLY_V if net == 'VDD' else 0.0
        with open(os.path.join(args.work, 'sources_%s.txt' % net), 'w') as handle:
            for layer, x, y in points:
                handle.write('%.3f, %.3f, %.1f, %.3f\n' % (x, y, SOURCE_SIZE_UM, voltage))

    # DROP
    text = run_layout_script(NAME, args.tool, 'ir_drop.tcl', os.path.join(args.work, 'ir_drop.log'), {
        'CHECK_DEF': os.path.abspath(args.def_file), 'CHECK_SPEF': args.spef, 'CHECK_CORNER': 'typical',
        'CHECK_WORK': os.path.abspath(args.work), 'CHECK_SUPPLY': str(SUPPLY_V), 'SIGNOFF_MODE': 'shift'})
    if 'IR_DONE' not in text:
        fail(NAME, 'the analysis did not finish; log %s' % os.path.join(args.work, 'ir_drop.log'))
    reports = re.findall(r'Net\s*:\s*(\S+).*?Total power\s*:\s*(\S+) W.*?Worstcase IR drop\s*:\s*(\S+) V', text, re.S)
    drops = {net: (float(power), float(drop)) for net, power, drop in reports}
    flops = re.search(r'^FLOP_OUTPUTS (\d+)', text, re.M)
    for net in ('VDD', 'VSS'):
        if net not in drops:
            fail(NAME, 'no drop reported for %s; log %s' % (net, os.path.join(args.work, 'ir_drop.log')))

    limit_mv = SUPPLY_V * LIMIT_PCT * 10
    figures = ', '.join('%s %.1f mV (%.2f%%) from %d taps' % (net, drops[net][1] * 1000, 100 * drops[net][1] / SUPPLY_V,
                                                          len(sources[net])) for net in ('VDD', 'VSS'))
    summary = ('%s at %.1f mW in shift (%s flop outputs at 50%% of 25 MHz, parasitics %s); limit %.1f mV'
               % (figures, drops['VDD'][0] * 1000, flops.group(1) if flops else '?', parasitics_note(text), limit_mv))
    problems = [net for net in ('VDD', 'VSS') if drops[net][1] * 1000 > limit_mv]
    if problems:
        print('FAIL %s: %s' % (NAME, summary))
        raise SystemExit(1)
    print('PASS %s: %s' % (NAME, summary))


if __name__ == '__main__':
    main()
