release-08 Sign-off and hand-off of release 2.1
===============================================

Release 2.1 is release 2.0's layout with its timing views written on each
corner's parasitics (runs/handoff-02.rst). Commit 610cca8 holds every change
of the release that a build reads; later commits change documents and run
records only. Two clean clones of 610cca8 under the work folder, each with
its own build folder in the cache:

* Clone A, ``make signoff``: it rebuilt every stage from the committed files
  to GDS, ran the sign-off command on ``signoff/amur_acq_compact.toml`` and
  then the own checks (45 minutes).
* Clone B, ``make signoff SIGNOFF_FLAGS=--record`` (53 minutes), then ``make
  handoff`` (5.8 minutes), ``make handoff-check`` (9.6 minutes) and ``make
  handoff-bad`` (6.1 minutes). The record run wrote its 16 figures to
  ``runs/signoff.csv``, and the file came out unchanged (``git status``
  clean). During its own checks a second ``make signoff`` was started in
  the same clone by mistake and stopped after 3.6 seconds. It had removed
  the stage stamps and rewritten the synthesized netlist, byte-equal to the
  old one; ``make handoff`` then streamed the GDS again from the unchanged
  final database, and the layout check below holds the result to release
  2.0's.

Sign-off
--------

Clone A, the record check comparing every figure with ``runs/signoff.csv``
as committed (the figures of signoff-08)::

    PASS  lock         3 of 3 items passed
    ...
    PASS  slack        72 of 72 items passed
    ...
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS amur_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then every own check passed (excerpts)::

    PASS: 8 chains, 13016 flops, 0 problems
    PASS four_state: no unknown control output in 3061 cycles after the resets, register write and reads correct
    PASS stagger: ... fast 1-2 mean 3.061 worst 2.530 ... spread2 0.079 ...
    PASS clock_slew: the constraints set no clock-path slew limit (...)
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes on 133/0 134/0 134/2 134/4 134/22 134/25; TM2.bR places: DEF 0, GDS 0
    PASS utilization: 64.52% (cells 1421684 um2 in 75060 instances, macros 1891610 um2 in 14, core 5135115 um2), at least 64%, target 65% + 2.0
    PASS ir_drop: VDD 3.4 mV (0.28%) from 6 taps, VSS 4.1 mV (0.34%) from 6 taps at 65.7 mW in shift (...)
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected
    PASS spares: 49 groups, 980 spares, 196 ties; ... farthest of 74080 cells 290.4 um ...
    PASS clock_activity: 312 of 7645 flops clocked at the full rate hold still (13114 flops in all), 1.626 mW; ... 258 of the design, at most 1000

Clone A's final DEF, netlist, three SPEFs and chain file are byte-equal to
those of clone B and of the release 2.0 build of handoff-02. The layout, its
figures and every own check's figure are those of signoff-08: setup +0.658 ns at slow, hold +0.126 ns at fast, utilization
64.52%, shift IR drop 0.28% and 0.34%, stagger 2.530 ns at fast with groups
within 0.079 ns, 258 still flops.

Hand-off
--------

Clone B, ``make handoff-check``::

    PASS handoff_names: 24 views under amur_acq_compact equal to the signed-off views of amur_acq but for the name lines
    PASS handoff_files: 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13114 scan flops, 24 lockup latches, 2806 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3223.200 by 1610.280 um, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0202 ns (slow rpt_hyp[8] clock to output late)
    PASS handoff_sdc: 12 constraint files stand alone, match every name, count from the sign-off's reference registers and give the sign-off worst slacks within 1% on their corners' parasitics
    PASS handoff_spares: 980 spares in 49 groups, 56 clock nets and 196 tie nets, equal to build/handoff/amur_acq_compact.def; 98 flops on 18 clock gates with their phases, 62 of them clocked in the search
    PASS handoff_layout: 9 layout views equal to runs/handoff-2.0-layout.sha256

Each constraint file read the same worst slacks as the sign-off constraints
on its corner's SPEF, to the fourth decimal, and named the same reference
registers (the table of runs/handoff-02.rst). ``make handoff-bad``::

    liberty_slow_on_nominal_spef: failed as it must (['  slow: rpt_valid rise clock to output early 5.3945 ns in the view, 5.6467 ns in the block'])
    sdc_other_reference: failed as it must (['  shift_slow: clock clk reference register u_peak.rpt_valid$_DFF_PP0_/CLK in the file, u_fft.g_bank[6].u_bank.u_collar.bus[1]$_DFF_PP0_/CLK in the sign-off constraints'])
    layout_def_moved: failed as it must (['  amur_acq_compact.def differs from the manifest (a8d333ed4068..., expected a3a73d167d34...)'])
    layout_gds_shape_moved: failed as it must (['  amur_acq_compact.gds differs from the manifest (d66d8f0f4d0c..., expected e7e7ba2d9b26...)'])
    PASS handoff_bad: every check failed on its 24 bad inputs

Against release 2.0's views
--------------------------

Release 2.0's views are the hand-off of a clean clone at ab753ec
(runs/handoff-02.rst).

* Layout views: the GDS (dates aside), DEF, netlist, LEF, the three SPEFs,
  the spare map and the chain file are equal (``handoff_layout`` above).
* ``amur_acq_compact_typical.lib`` is equal byte for byte; its SPEF did not
  change.
* ``amur_acq_compact_slow.lib`` and ``amur_acq_compact_fast.lib`` differ in
  every table (``scripts/compare_liberty_views.py``)::

      slow: 298 arcs; at the check point the largest move +0.2856 ns (rpt_hyp[8] rising_edge early cell_rise), largest anywhere in a table 0.3215 ns
      typical: 298 arcs; at the check point the largest move +0.0000 ns (clk max_clock_tree_path cell_fall), largest anywhere in a table 0.0000 ns
      fast: 298 arcs; at the check point the largest move -0.1218 ns (rpt_hyp[8] rising_edge early cell_rise), largest anywhere in a table 0.1576 ns

* All twelve constraint files differ: each now names the reference register
  that the sign-off constraints take on its corner's SPEF, and heads itself
  with that corner's parasitics and both readings of the register.

The three Liberty views and the twelve constraint files of clone B are
byte-equal to those of the development build of handoff-02.

Release run
-----------

``signoff run signoff/amur_acq_compact.toml --release --out
build/signoff/release-21`` on clone A's build, after its ``make signoff``
(24 minutes), trying the ``tool:`` row of ``signoff/pending`` again::

    PASS  lock         3 of 3 items passed
    ...
    FAIL  mutants      1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent) [open: tool: ...]
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The row fails as at releases 1.2 to 2.0, with the same draw and the same
eight survivors (91, 92, 93, 94, 97, 99, 100 and 107), and stays pending;
every other check passes. The release run of handoff-02 at ab753ec ended
the same way.
