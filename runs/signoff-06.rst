Sign-off of record, release 1.2 with the bench of its release
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit f69bb74 in a clean
clone with an empty build folder. Against signoff-05 (b11df73) the commit
adds two runs to the top-level testbench, a reset run to the internal
bench and the pending row of the release mutants check. The RTL,
constraints and flow are those of b11df73, and it rebuilt the same layout:
the synthesized netlist, the final DEF and the final netlist equal those of
signoff-05's build apart from their date lines.
It took 54 minutes, with the own checks. ``runs/signoff.csv`` was written
again and came out byte for byte the same.

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 13015 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3054 cycles after the resets, register write and reads correct
    PASS stagger: ... spread0 0.075; spread1 0.120; spread2 0.083; spread3 0.142; fast 0-1 mean 3.235 worst 2.676;
      fast 1-2 mean 3.084 worst 2.487; fast 2-3 mean 3.055 worst 2.485 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...; TM2.bR places: DEF 0, GDS 0
    PASS utilization: 53.10% (cells 1399450 um2 in 74245 instances, macros 1891610 um2 in 14, core 6198437 um2), target 52% +- 2.0
    PASS ir_drop: VDD 5.0 mV (0.41%) from 6 taps, VSS 5.3 mV (0.44%) from 6 taps at 65.8 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected

Every figure equals signoff-05's: setup +0.834 ns at slow (func and mbist),
hold +0.111 ns at fast (every mode), 122.7 mW in the search workload at
typical, static IR drop 0.49% on ``VDD`` and 0.53% on ``VSS``, 0.41% and
0.44% in shift, coverage 98.6% of lines and 98.3% of branches, 74,245
instances at 53.10%, the same stagger and chains. ``make clock-activity`` on
this run's power output again counts 258 still flops among 7,591 clocked at
the full rate. The bench check now has 16 items (twelve runs) and gatesim
24. The mutants check draws the same 50 mutants as signoff-05 and catches
27 of 30 and 16 of 20 with both benches. The note of the pending row reads::

    note: nothing fails under the pending row amur_acq:mutants:control in signoff 1.6d: remove the row if its fault is mended

The row stays, because at a release the top-level testbench counts alone
and the control draw fails there (runs/release-04.rst).
