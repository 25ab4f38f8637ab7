Sign-off of record, release 2.0 compact derivative
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 4ca2f97 in a clean
clone with an empty build folder. It synthesized the RTL of release 1.4
(the run refusal and the BIST clear of ``RUN`` folded into
``rtl/acq_regs.sv``), laid it out on the compact floorplan
(runs/place-compact-01.rst, try 4) with the closure of runs/close-20.rst,
judged the result with ``signoff/amur_acq_compact.toml``, and ran the
project's own checks. It wrote ``runs/signoff.csv`` again, with rows for
``amur_acq_compact``.

A second build of the same flow inputs (the working tree's, built stage by
stage over the closure) gave the same synthesized netlist, final database,
final DEF, final netlist and SPEF byte for byte. The two GDS files differ in
565 records, all of them library and structure date records.

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS amur_acq_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Goals::

    pass bench_snapshot_cycles: 3.5859e+05 (at most 3.5881e+05)
    pass die_area_um2: 5.1903e+06 (at most 5.195e+06)
    pass power_mw: 120.63 (at most 127)
    pass setup_slack_func_slow_1p08V_125C_ns: 0.65752 (at least 0.5)
    pass setup_slack_mbist_slow_1p08V_125C_ns: 0.65752 (at least 0.5)

The equivalence check decided every point on this fresh synthesis (the
``tool:`` row of release 1.4 on 19 undecided twiddle bits does not return).
The mutants check passes with both benches (90% of all, 80% of control);
the pending row ``amur_acq_compact:mutants:control`` is for a release run,
where the top-level bench alone counts (release-07).

Own checks, in the same run::

    PASS: 8 chains, 13016 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3061 cycles after the resets, register write and reads correct
    PASS stagger: slow 0-1 mean 7.426 worst 6.257; slow 1-2 mean 7.034 worst 5.802; slow 2-3 mean 7.108 worst 5.927;
      spread0 0.069; spread1 0.073; spread2 0.079; spread3 0.068; fast 0-1 mean 3.221 worst 2.703;
      fast 1-2 mean 3.061 worst 2.530; fast 2-3 mean 3.083 worst 2.570 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...
    PASS utilization: 64.52% (cells 1421684 um2 in 75060 instances, macros 1891610 um2 in 14, core 5135115 um2),
      at least 64%, target 65% + 2.0
    PASS ir_drop: VDD 3.4 mV (0.28%) from 6 taps, VSS 4.1 mV (0.34%) from 6 taps at 65.7 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected
    PASS spares: 49 groups, 980 spares, 196 ties; 98 of 98 spare flops on leaf nets of their gates
      (shift groups 26/26/28/18); farthest of 74080 cells 290.4 um from group g36, limit 300 um
    PASS clock_activity: 312 of 7645 flops clocked at the full rate hold still (13114 flops in all), 1.626 mW;
      54 of the still flops are spare cells; 258 of the design, at most 1000

The whole run took 48 minutes: 8 for the flow, 27 for the sign-off
command and 13 for the own checks.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at fast
   * - func
     - +0.658 ns, band 4's read (``A_DOUT[3]`` to ``read_data[3]``)
     - +0.126 ns, inverse stage 4's count into its delay line's scan input
   * - shift
     - +6.064 ns, ``u_mbist.mbist[5]`` to ``scan_out[1]``
     - +0.126 ns, as func
   * - capture
     - +17.536 ns, a lockup latch of chain 6 into bank 4's collar
     - +0.126 ns, as func
   * - mbist
     - +0.658 ns, as func
     - +0.126 ns, as func

The reads of the band macros are the worst setup paths, as in every layout
of this RTL. Band 4's macro clock comes from the shared tap root under the
forward transform's gate; the read register lies where the placer put it,
behind a pair of repair inverters (runs/close-20.rst).

Layout picture
--------------

``doc/amur_acq_layout.png`` is drawn from this run's final DEF. The north
channel is the densest area, with the search's logic under the delay
memories and the register port's wires coming down through the gap at the
centre of the north edge. The forward transform fills the central channel
between the pin walls of the eight band macros, and the vertical TopMetal1
wires over the band rows are the crossings, most of them over the west and
middle of row A (the spectral multiply's band and code reads and the
register unit's BIST and status nets) and over the west of row B (the
capture read). The south channel is thin, with the capture unit beside its
buffers, and the east third of the south row is nearly empty apart from the
test pins and the spare groups there.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (signoff-07)
     - 2.0 (signoff-08)
     - moved
   * - die
     - 6,259,005 um²
     - 5,190,254 um²
     - -17.1%
   * - setup at slow, func and mbist
     - +0.732 ns
     - +0.658 ns
     - -0.074 ns
   * - setup at slow, shift
     - +7.403 ns
     - +6.064 ns
     - -1.339 ns
   * - setup at slow, capture
     - +17.229 ns
     - +17.536 ns
     - +0.307 ns
   * - hold at fast, every mode
     - +0.116 ns
     - +0.126 ns
     - +0.010 ns
   * - power, search workload, typical
     - 124.92 mW
     - 120.63 mW
     - -4.29 mW
   * - of it clock network, sequential, combinational, macros
     - 21.08, 59.24, 12.81, 31.78 mW
     - 17.76, 58.75, 12.34, 31.79 mW
     - -3.32, -0.49, -0.47, +0.01 mW
   * - utilization (own check)
     - 53.82%
     - 64.52%
     - +10.70 points
   * - placed instances, cell area
     - 78,174, 1,444,212 um²
     - 75,060, 1,421,684 um²
     - -4.0%, -1.6%
   * - wire length
     - 5,160,840 um
     - 5,208,073 um
     - +0.9%
   * - IR drop, search (VDD, VSS)
     - 0.55%, 0.56%
     - 0.50%, 0.48%
     - -0.05, -0.08 points
   * - IR drop, shift (VDD, VSS)
     - 0.36%, 0.73%
     - 0.28%, 0.34%
     - -0.08, -0.39 points
   * - shift groups (flops)
     - 3,354 / 3,304 / 3,203 / 3,155 (1.4)
     - 3,354 / 3,304 / 3,203 / 3,155
     -
   * - late arrivals at fast, worst group
     - 0.111 ns (group 1)
     - 0.079 ns (group 2)
     - -0.032 ns
   * - stagger, worst pair at fast
     - 2.467 ns
     - 2.530 ns
     - +0.063 ns
   * - stagger, worst pair at slow
     - 5.680 ns
     - 5.802 ns
     - +0.122 ns
   * - chains
     - 8 of 1,626 and 1,627 flops (1.4: 8 of 1,627)
     - 8 of 1,627 flops
     -
   * - spare groups, cells, spare flops, farthest cell
     - 63, 1,260, 126, 289.4 um
     - 49, 980, 98, 290.4 um
     -
   * - still flops of the design (with spares)
     - 258 (318)
     - 258 (312)
     -

Why the larger moves:

* Setup in func and mbist is a band macro's read in both releases, band 7
  then and band 4 now. In the compact layout the read registers lie farther
  from their macros' pins, behind a pair of repair inverters, since the
  placer keeps them off the pin walls of a channel 275 um high; the SRAM
  clocks were aimed 0.8 ns ahead of the registers (0.5 ns in 1.x) to make
  up for it (runs/close-20.rst).
* Shift setup is now the tail of chain 1, ``u_mbist.mbist[5]`` in group 3
  in the central channel, into ``scan_out[1]`` at the south edge, across
  band row B. In 1.3 it was the report pin ``rpt_valid`` with its register
  beside the east edge. Both keep over 6 ns.
* Capture setup is a different path, a lockup latch of chain 6 into bank
  4's collar, against a host path in 1.3.
* Power: the clock network falls 3.3 mW. The leaf trim of the balance stage
  added 98 buffers (410 in 1.3), the tree is shallower in the smaller die
  (mean clock arrival at slow 3.40 ns against 4.30 ns), and there are 28
  fewer spare flops. The final layout holds
  5,261 hold buffers against 6,362, and 2,306 timing repair buffers
  (``rebuffer``) against 10,460, with more load and slew buffers on the
  long nets that cross band rows (4,662 against 170).
* Utilization follows the outline: the same cells and macros in a core 17%
  smaller.
* Shift IR drop on ``VSS``: the hot spot of 1.3 at the east band gap of row
  B holds no cells in the compact core, whose band gaps are 22 um.
* Stagger: the worst pairs move with the trees of the new placement; the
  steps are unchanged.

Not checked in this run: the kit's extra DRC rules (``decks.extra_rules =
false``, as at every release of over 10,000 cells), and density.
