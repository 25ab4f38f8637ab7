#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil

# A copy of the RTL whose reports leave one cycle late (7 cycles after the
# last inverse-FFT output), with the RTL's own reference moved along, so that
# only the report latency check can tell.
VALID = 'rpt_valid <= list_final && frame_tag.report && !abort;'


def main():
    parser = argparse.ArgumentParser(description='Copy of the RTL with one more cycle before each report.')
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in glob.glob(os.path.join(args.rtl, '*.sv')):
        shutil.copy(path, args.out)

    peak = os.path.join(args.out, 'acq_peak.sv')
    text = open(peak).read()
    if VALID not in text:
        raise SystemExit('acq_peak.sv no longer has the line this copy changes')
    text = text.replace(VALID, 'rpt_valid <= report_late;\n      report_late <= list_final && frame_tag.report && !abort;')
    text = re.sub(r'^(\s*logic\b)', r'  logic report_late;\n\1', text, count=1, flags=re.M)
    open(peak, 'w').write(text)

    package = os.path.join(args.out, 'acq_pkg.sv')
    text = open(package).read()
    open(package, 'w').write(text.replace('REPORT_LATENCY = 6', 'REPORT_LATENCY = 7'))


if __name__ == '__main__':
    main()
