Sign-off of record, release 1.3 with spare cells
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 502d9b2 in a clean
clone with an empty build folder. Against release 1.2 (signoff-06, f69bb74)
the commit adds 63 groups of spare cells in the floorplan, clocks their flops
after the first placement, trims the shift groups' leaves in the balance
stage, and makes the ECO and final stages extract and time as sign-off does.
The RTL, constraints and testbenches are those of release 1.2. It took 57
minutes, with the own checks, and wrote ``runs/signoff.csv`` again.

A second build of 502d9b2 in another clean clone (``make synth gds``) gave
the same synthesized netlist, final database, final DEF, final netlist,
SPEF, spare record and spare clocks, byte for byte, and a GDS that differs
only in its library and structure date records.

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          43 of 43 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 13015 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3054 cycles after the resets, register write and reads correct
    PASS stagger: slow 0-1 mean 7.062 worst 5.784; slow 1-2 mean 7.035 worst 5.680; slow 2-3 mean 7.090 worst 5.849;
      spread0 0.107; spread1 0.111; spread2 0.078; spread3 0.084; fast 0-1 mean 3.074 worst 2.516;
      fast 1-2 mean 3.066 worst 2.467; fast 2-3 mean 3.064 worst 2.523 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...
    PASS utilization: 53.82% (cells 1444212 um2 in 78174 instances, macros 1891610 um2 in 14, core 6198437 um2), target 52% +- 2.0
    PASS ir_drop: VDD 4.3 mV (0.36%) from 6 taps, VSS 8.8 mV (0.73%) from 6 taps at 67.1 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected
    PASS spares: 63 groups, 1260 spares, 252 ties; 126 of 126 spare flops on leaf nets of their gates
      (shift groups 38/46/24/18); farthest of 76914 cells 289.4 um from group g43 (hold29968), limit 300 um

The chain file of the final design adds the line ``spare scan flops off the
chains: 126``. ``make clock-activity`` on this run's power output counts 318
still flops among 7,651 clocked at the full rate, 60 of them spares, so 258
of the design's own, as at release 1.2.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff-06)
     - 1.3 (signoff-07)
     - moved
   * - setup at slow, func and mbist
     - +0.834 ns
     - +0.732 ns
     - -0.102 ns
   * - setup at slow, shift
     - +7.165 ns
     - +7.403 ns
     - +0.238 ns
   * - setup at slow, capture
     - +17.792 ns
     - +17.229 ns
     - -0.562 ns
   * - hold at fast, func, capture, mbist
     - +0.111 ns
     - +0.116 ns
     - +0.005 ns
   * - hold at fast, shift
     - +0.114 ns
     - +0.116 ns
     - +0.002 ns
   * - power, search workload, typical
     - 122.7 mW
     - 124.9 mW
     - +2.2 mW
   * - utilization (own check)
     - 53.10%
     - 53.82%
     - +0.72 points
   * - shift groups (flops)
     - 3,353 / 3,304 / 3,203 / 3,155
     - the same
     -
   * - late arrivals at fast, worst group
     - 0.142 ns (group 3)
     - 0.111 ns (group 1)
     - -0.031 ns
   * - stagger, worst pair at fast
     - 2.485 ns
     - 2.467 ns
     - -0.018 ns
   * - stagger, worst pair at slow
     - 5.735 ns
     - 5.680 ns
     - -0.055 ns
   * - IR drop, search (VDD, VSS)
     - 0.49%, 0.53%
     - 0.55%, 0.56%
     - +0.06, +0.03 points
   * - IR drop, shift (VDD, VSS)
     - 0.41%, 0.44%
     - 0.36%, 0.73%
     - -0.05, +0.29 points
   * - chains
     - 8 of 1,626 and 1,627 flops
     - the same, 126 spare flops off them
     -
   * - still flops of the design
     - 258
     - 258 (318 with the spares)
     -

Why the larger moves:

* Setup in func and mbist is band 7's read, as it was second at release 1.2
  (+0.842 ns then). The macro clock at ``A_CLK`` comes 0.09 ns earlier at
  slow (4.058 against 4.149 ns, late), but the read register's clock comes
  0.17 ns earlier (3.978 against 4.151 ns after the period, early), so the
  macro now launches 0.08 ns after its read registers where the two were
  level. Both sit under the forward transform's east gate, whose tree was
  built again in the new placement.
* Shift setup is the report pin ``rpt_valid`` against its reference
  register, and capture setup a host path from ``reg_addr[1]`` into
  ``u_regs.hyp_shadow[123]``, whose register clock arrives 0.43 ns earlier
  at slow than that of release 1.2's worst endpoint ``u_regs.reg_rdata[25]``.
  Both keep over 7 ns.
* Power: the clock tree takes 1.38 mW more (410 leaf buffers of the new
  trim, 211 more tree buffers, many reaching spare flops in rows without
  logic, and the spare flops' 126 clock pins), the sequential cells 0.39 mW
  and the combinational cells 0.46 mW, with 1,306 more hold buffers where the
  trim made leaves later. The wire grew by 2.6%.
* Utilization: the spares take 18,403 um² (0.30 points), and the hold,
  tree and leaf buffers the rest.
* Shift IR drop on ``VSS``: the worst point moved to the east band gap of
  row B (x = 2,712 um), where the placement put more of bank 7's flops
  between macros that the rails reach only from the channel ends.

Not checked in this run: the kit's extra DRC rules (``decks.extra_rules =
false``, as at every release).
