#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess

from check_layout_run import ROOT, THREADS, fail

NAME = 'report_latency'
BENCH = os.path.join(ROOT, 'tests', 'checks', 'report_latency_tb.sv')


def sources(rtl, bench):
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'verilog')
    package = os.path.join(rtl, 'acq_pkg.sv')
    if not os.path.exists(package):
        fail(NAME, 'no RTL at %s' % rtl)
    files = [package] + sorted(path for path in glob.glob(os.path.join(rtl, '*.sv')) if path != package)
    files += [os.path.join(kit, 'sg13g2_udp.v'), os.path.join(kit, 'sg13g2_stdcell.v')]
    files += [os.path.join(ROOT, 'tb', 'amur_acq_sram_model.sv')] + sorted(glob.glob(os.path.join(ROOT, 'tb', 'RM_IHPSG13_*.sv')))
    files.append(bench)
    for path in files:
        if not os.path.exists(path):
            fail(NAME, 'missing source %s' % path)
    return files


def main():
    parser = argparse.ArgumentParser(description='Cycles from the last inverse-FFT output of a frame to its report, on the RTL.')
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'))
    parser.add_argument('--bench', default=BENCH)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--simulator', default='verilator')
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    # BUILD
    os.makedirs(args.work, exist_ok=True)
    objects = os.path.join(args.work, 'obj')
    command = [args.simulator, '--binary', '--timing', '-j', THREADS, '--top-module', 'report_latency_tb',
               '--timescale', '1ns/1ps', '+define+FUNCTIONAL', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--Mdir', objects, '-o', 'report_latency'] + sources(os.path.abspath(args.rtl), os.path.abspath(args.bench))
    log = os.path.join(args.work, 'build.log')
    with open(log, 'w') as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0:
        fail(NAME, 'the bench did not build (exit %d); log %s' % (status, log))

    # RUN
    log = os.path.join(args.work, 'run.log')
    with open(log, 'w') as handle:
        status = subprocess.call([os.path.join(objects, 'report_latency')], stdout=handle, stderr=subprocess.STDOUT, cwd=args.work)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith('report h ') or line.startswith('FAIL '):
            print(line)
    verdicts = [line for line in lines if line.startswith('PASS %s:' % NAME) or line.startswith('FAIL %s:' % NAME)]
    if status != 0 or not verdicts:
        fail(NAME, 'the bench ended with exit %d and no verdict; log %s' % (status, log))
    if verdicts[-1].startswith('FAIL') or any(line.startswith('FAIL') for line in verdicts):
        raise SystemExit(1)
    print(verdicts[-1])


if __name__ == '__main__':
    main()
