Sign-off of record
==================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 2ac1d02 in a clean
clone with an empty build folder. It synthesized the RTL, built every layout
stage to GDS, ran the sign-off command on the result (slow, typical and fast
corners; func, shift, capture and mbist; the kit's main and well DRC rules)
and then the project's own checks. It took 59 minutes. The final DEF is the
same file, byte for byte, as the one that the layout of run stagger-01 gave
from the same flow, so the flow repeats exactly.

Report lines::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  crossings    14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  macros       23 of 23 items passed
    PASS  clocks       17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 14210 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3054 cycles after the resets, register write and reads correct
    PASS stagger: ... fast 0-1 mean 3.130 worst 2.613; fast 1-2 mean 3.041 worst 2.508; fast 2-3 mean 3.090 worst 2.583 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...; TM2.bR places: DEF 0, GDS 0
    PASS utilization: 50.85% (cells 1537093 um2 in 81161 instances, macros 1891610 um2 in 14, core 6742231 um2), target 52% +- 2.0
    PASS ir_drop: VDD 10.4 mV (0.87%) from 6 taps, VSS 5.2 mV (0.44%) from 6 taps at 76.6 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected

The run wrote ``runs/signoff.csv`` for the record check.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (fc5c1a6)
     - run of record (2ac1d02)
   * - setup at slow, func and mbist
     - +0.92 ns
     - +0.908 ns
   * - hold at fast, every mode
     - +0.11 ns
     - +0.125 ns
   * - setup at slow, shift
     - +10.6 ns
     - +6.95 ns
   * - stagger, worst pair at fast
     - 1.77 ns (fail)
     - 2.51 ns
   * - static IR drop, VDD and VSS
     - 0.64% and 0.68%
     - 0.62% and 0.63%
   * - power, workload at typical
     - not recorded
     - 169.9 mW
   * - logic cells (size check) and instances in the layout
     - 61,663 and 80,859
     - 61,737 and 81,161
   * - DRC
     - no verdict (two extra-rule parts unfinished)
     - main and well rules, no marker; extra rules not run
   * - mutants, all and control
     - 86.7% and 80%
     - 90% and 80%

Setup at slow moved from +0.92 to +0.908 ns (the worst path is now a read of
band 1's macro), within the 2% of the period that the record check allows.
The mutants check of this run did not yet have the internal bench
(``tests/internal``), which was added after it. Its survivors were the CORDIC
bit that no angle sets, an inverted tap of the last delay step and the
inverse input gate's inverted test enable (all draw), and the lost reset of
the forward transform's stage valid, the delay 256 macro's enable in test
mode, the packer's compare for nibble 14 and the lost reset of band 0's
memory enable (control draw).

What this run did not check: the kit's extra DRC rules, which the
configuration leaves out as at a release (runs/drc-01.rst), and flat timing
across a hierarchy, since the block has one level.
