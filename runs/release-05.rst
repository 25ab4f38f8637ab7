Release run of 1.3, with spare cells
====================================

Release 1.3 is the design of commit 502d9b2 as the sign-off of record
signoff-07 built it. On that build, in the clone of the run:

* ``signoff run signoff/amur_acq.toml --release --out build/signoff/release``
  (31 minutes, beside the hand-off),
* ``make handoff`` and ``make handoff-check``, and ``make handoff-bad``.

Before the layout of this release, the release run was repeated on the build
of release 1.2 (signoff-06) to try the ``tool:`` row again. It ended as
release-04 did: SIGNOFF FAIL, 29 passed, the control draw at 12 of 20 with
the same eight survivors.

Run of record
-------------

``make signoff SIGNOFF_FLAGS=--record`` at 502d9b2 in a clean clone
(runs/signoff-07.rst)::

    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every own check passing, the spare check among them::

    PASS spares: 63 groups, 1260 spares, 252 ties; 126 of 126 spare flops on leaf nets of their gates
      (shift groups 38/46/24/18); farthest of 76914 cells 289.4 um from group g43 (hold29968), limit 300 um

Release run
-----------

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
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
    FAIL  mutants      1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent) [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The one failed item is the control draw of the mutants check, the ``tool:``
row ``amur_acq:mutants:control`` of release 1.2, which is the only row of
``signoff/pending``. Every other check passed with the figures of the run of
record (setup +0.732 ns at slow, hold +0.116 ns at fast, 124.9 mW, IR drop
0.55% and 0.56%), and the record check found all 18 recorded figures equal.

The release draw is that of release 1.2. The run's ``mutants/mutants.csv``
holds the same 52 mutants as release-04's, with the same draws, changes and
verdicts: 26 caught and 4 survivors in the all draw, 12 caught, 8 survivors
(91, 92, 93, 94, 97, 99, 100 and 107) and 2 proved equivalent (96 and 98,
replaced) in the control draw. Only the run named as catching 11 and 104
differs (``test=scan_search`` here, ``test=empty_list`` there), since both
runs catch them.

Hand-off
--------

``make handoff`` now also writes ``amur_acq_spares.csv``, the spare-cell map
(1,260 rows). ``make handoff-check``, run again at 2887d8a after the fix of
the constraint check (below), on the same build::

    PASS handoff_files: GDS, database, DEF, netlist and SPEF equal to the final build; 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13141 scan flops, 24 lockup latches, 3016 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3538.080 by 1769.040 um, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0234 ns (slow rpt_second_phase[8] clock to output late)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%
    PASS handoff_spares: 1260 spares in 63 groups, 66 clock nets and 252 tie nets, equal to build/final/amur_acq.def

The scan flop count of the first line includes the 126 spare flops. Worst
slacks from the stand-alone constraints on the hand-off netlist and SPEF
equal those of the sign-off constraints read the same way: setup +0.661 ns at
slow and hold +0.090 ns at fast in func. They rest on the hand-off SPEF, one
nominal extraction for every corner, so they read under the sign-off
command's +0.732 and +0.116 ns.

The constraint check had first failed on this build (12 faults, first:
func_slow: 882 drivers without parasitics): the spares' open outputs have no
net, so no parasitics, and the check counted them as unannotated drivers.
It now counts an output without a net apart, and its new bad input, a hand-off
SPEF with one driven net taken out, fails as it must. ``make handoff-bad``::

    gds_unmerged_sram: failed as it must
    lef_moved_pin: failed as it must
    liberty_slow_delays_in_fast_view: failed as it must
    liberty_arc_on_reset: failed as it must
    sdc_source: failed as it must
    sdc_unmatched: failed as it must
    sdc_period: failed as it must
    sdc_spef_net_missing: failed as it must (func_slow: 1 drivers without parasitics, 0 partly without)
    spares_moved_flop: failed as it must (spare_g00_sdfrbpq_0: x_um 18.240 in the map, 18.720 in the layout)
    spares_missing_gate: failed as it must (spare_g00_nand2_0 is in the layout, not in the map)
    PASS handoff_bad: every check failed on its 10 bad inputs

The hand-off SPEF is now the final stage's nominal extraction with the kit's
via resistance and the engine that agrees with sign-off's extraction.

Not done: the abstract was placed in an empty die but no wire was routed to
its pins, and the kit's extra DRC rules did not run on this GDS
(runs/drc-01.rst).
