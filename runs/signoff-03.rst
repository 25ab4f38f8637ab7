Sign-off of record, release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit f4c9112 in a clean
clone with an empty build folder. It synthesized the RTL, built every layout
stage to GDS (floorplan, place, cts, route, balance, eco, final), ran the
sign-off command on the result (slow, typical and fast corners; func, shift,
capture and mbist; the kit's main and well DRC rules) and then the project's
own checks. It took 52 minutes, and it wrote ``runs/signoff.csv``.

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  clocks       17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 13010 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3054 cycles after the resets, register write and reads correct
    PASS stagger: ... spread0 0.088; spread1 0.082; spread2 0.097; spread3 0.144; fast 0-1 mean 3.120 worst 2.606;
      fast 1-2 mean 3.074 worst 2.511; fast 2-3 mean 3.057 worst 2.511 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...; TM2.bR places: DEF 0, GDS 0
    PASS utilization: 52.61% (cells 1369357 um2 in 71799 instances, macros 1891610 um2 in 14, core 6198437 um2), target 52% +- 2.0
    PASS ir_drop: VDD 6.2 mV (0.52%) from 6 taps, VSS 9.0 mV (0.75%) from 6 taps at 64.1 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected

Figures of the sign-off command: setup +0.743 ns at slow (func and mbist),
hold +0.108 ns at fast, 154.0 mW in the search workload at typical, static
IR drop 0.56% on ``VDD`` and 0.57% on ``VSS``, coverage 98.5% of lines and
98.1% of branches, mutants 96.7% (29 of 30, with the internal bench) and
90% of the control mutants (18 of 20). The survivors are those of release
1.0: the CORDIC bit that no angle sets, the lost reset of the forward
transform's stage valid and the packer's compare for nibble 14. The twiddle
tables gave no survivor.

Setup at slow is under the +0.8 ns that release 1.0 kept (+0.908 ns). The
worst paths are reads of band macro 4, whose clock comes 0.25 ns after its
read registers behind four tree buffers under the macro's own gate; the
flow's own extraction ranks the reads of bank 7 first. Both causes and the
attempts are in runs/close-11.rst. Hold at fast kept +0.1 ns.

What this run did not check: the kit's extra DRC rules, which the
configuration leaves out as at a release (runs/drc-01.rst), and flat timing
across a hierarchy, since the block has one level.
