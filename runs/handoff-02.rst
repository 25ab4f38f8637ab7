handoff-02 Timing views on their corners' parasitics, release 2.1
==================================================================

Release 2.0 wrote its three Liberty views and its twelve constraint files on
the nominal SPEF. This run writes each on its own corner's SPEF (slow on
maximum RC, fast on minimum RC, typical on nominal), writes the constraint
files in OpenROAD, compares the views with release 2.0's, and finds the cause
of the earlier trial's failure.

Builds
------

* Release 2.0: a clean clone at ab753ec (the release 2.0 commit, whose layout
  stages are those of the run of record signoff-08 at 4ca2f97), with
  ``make gds handoff`` (6.5 minutes at four threads). Its hand-off is the
  release 2.0 set of views, and ``scripts/check_handoff_layout.py --write``
  wrote the layout manifest ``runs/handoff-2.0-layout.sha256`` from it.
  ``signoff run signoff/amur_acq_compact.toml --release`` on the same build
  (26 minutes): every check passed, the record check among them (18 of 18
  figures of ``runs/signoff.csv``), but mutants, whose control draw is the
  ``tool:`` row of ``signoff/pending``. Tried again, the row fails as before:
  12 of 20 caught, the same eight survivors.
* Release 2.1: a copy of that build folder, with the hand-off written by the
  commit of this run (``make handoff``, 4.3 minutes), then ``make
  handoff-check`` (10.5 minutes), ``make handoff-bad`` and ``make
  handoff-readings``.

Every layout view of the 2.1 hand-off equals release 2.0's::

    PASS handoff_layout: 9 layout views equal to runs/handoff-2.0-layout.sha256

Worst slacks
------------

Slacks in ns, setup / hold, of each constraint file in a chip timer
(OpenROAD, the kit's cell Liberty, the hand-off netlist). The first column is
release 2.0's file on the nominal SPEF, as release 2.0's check timed it. The
next two are release 2.1's file on the nominal SPEF and on its corner's SPEF
(the check; the sign-off constraints give the same figures in the same
session to the fourth decimal). The fourth is the layout tool's timer on
the 2.1 file and corner SPEF (``make handoff-readings``). The last is the
sign-off command (the release run above), which reads the flow platform's
copy of the cell Liberty and its own extraction.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - 2.0 file, nominal
     - 2.1 file, nominal
     - 2.1 file, corner (check)
     - layout tool, corner
     - sign-off command
   * - func slow
     - 0.604 / 0.323
     - 0.604 / 0.323
     - 0.583 / 0.311
     - 0.570 / 0.311
     - 0.658 / 0.351
   * - func typical
     - 2.382 / 0.180
     - 2.382 / 0.180
     - 2.382 / 0.180
     - 2.317 / 0.180
     - 2.462 / 0.215
   * - func fast
     - 2.825 / 0.091
     - 2.825 / 0.091
     - 2.888 / 0.091
     - 2.852 / 0.091
     - 2.954 / 0.126
   * - shift slow
     - 6.260 / 0.323
     - 6.260 / 0.323
     - 6.007 / 0.311
     - 5.600 / 0.311
     - 6.064 / 0.351
   * - shift typical
     - 12.668 / 0.182
     - 12.686 / 0.182
     - 12.686 / 0.182
     - 12.395 / 0.182
     - 12.717 / 0.214
   * - shift fast
     - 16.207 / 0.091
     - 16.207 / 0.091
     - 16.317 / 0.091
     - 16.112 / 0.091
     - 16.338 / 0.126
   * - capture slow
     - 17.556 / 0.323
     - 17.556 / 0.323
     - 17.430 / 0.311
     - 17.356 / 0.311
     - 17.536 / 0.351
   * - capture typical
     - 18.313 / 0.180
     - 18.313 / 0.180
     - 18.313 / 0.180
     - 18.261 / 0.180
     - 18.393 / 0.215
   * - capture fast
     - 18.756 / 0.091
     - 18.756 / 0.091
     - 18.819 / 0.091
     - 18.783 / 0.091
     - 18.885 / 0.126
   * - mbist slow
     - 0.604 / 0.214
     - 0.604 / 0.214
     - 0.583 / 0.207
     - 0.570 / 0.172
     - 0.658 / 0.351
   * - mbist typical
     - 2.382 / 0.102
     - 2.382 / 0.102
     - 2.382 / 0.102
     - 2.317 / 0.077
     - 2.462 / 0.202
   * - mbist fast
     - 2.825 / 0.054
     - 2.825 / 0.054
     - 2.888 / 0.059
     - 2.852 / 0.043
     - 2.954 / 0.126

At slow the corner SPEF takes 0.02 ns from func setup and 0.25 ns from shift
setup, whose worst path, ``u_mbist.mbist[5]`` to ``scan_out[1]``, runs
0.25 ns slower on maximum RC; at fast it gives 0.06 to 0.11 ns of setup
back. Hold moves by 0.012 ns at most. Release 2.0's shift files at slow and
typical read 0.024 and 0.018 ns under the sign-off constraints on the
nominal SPEF (6.2595 against 6.2832, 12.6680 against 12.6856 ns): they named
other reference registers (below). Within the check's 1%, release 2.0's
check passed them.

The sign-off command reads more slack than the chip timer in every row, by
0.02 to 0.14 ns (the most on mbist hold at slow): it reads the flow platform's copy of the cell Liberty,
whose pin capacitances are single values where the kit's are ranges that
pull early and late arrivals apart (runs/correlation-01.rst), and its own
extraction. A chip team times with the kit's Liberty, so the views are
written with it; the figures above are then the ones a chip timer reaches,
and every one is positive.

Reference registers
-------------------

The port budgets of each file count from one register's clock arrival,
``-reference_pin``, the one that the sign-off constraints' procedure takes
as nearest the mean arrival. Three timers took three registers for ``clk``
in shift at slow on the 2.0 layout:

.. list-table::
   :header-rows: 1

   * - timer
     - register
     - arrival taken for setup
     - worst setup, ns
   * - layout tool, release 2.0's writer, slow SPEF
     - ``u_fft.g_bank[6].u_bank.u_collar.bus[1]$_DFF_PP0_/CLK``
     - early, 10.126 ns, with 0.833 ns of reconvergence credit
     - 5.600
   * - OpenROAD on the hand-off netlist and slow SPEF
     - the same register
     - late, 11.350 ns, no credit
     - 6.007
   * - sign-off command, its own extraction and Liberty
     - ``scan_lockup_0_1/GATE_N``
     - late, 11.287 ns, no credit
     - 6.064

The layout tool runs the procedure in the variant for timers without
OpenSTA's inner commands, which ranks the registers otherwise. Written in
the layout tool on the corner SPEFs, 10 of the 12 files named another
register of ``clk`` than the procedure takes in OpenROAD on the same SPEF
(all but shift at slow and fast), and each of release 2.0's twelve files
named another register than the procedure takes in OpenROAD on the nominal
SPEF that they were written on. Where the worst path
counts from the reference, as the shift outputs do, the two registers'
arrivals enter the slack. From release 2.1 ``flow/handoff_sdc.tcl`` writes
the files in OpenROAD, so each names the register that the sign-off
constraints take on the same parasitics, and the constraint check now
compares the registers by name as well as the slacks.

OpenSTA and the layout tool also read one register's arrival differently.
For setup, OpenSTA takes the reference register's late arrival and gives no
reconvergence credit; for hold, its early arrival. The layout tool takes the
early arrival for setup and the late one for hold, and credits the clock
path that the register shares with the port's own register. The second is
the conservative reading for a chip timer: a setup check must take the
earliest capture that the register's clock can have, and only the clock path
that it shares with the launching register can be credited back. It takes
0.41 ns from the shift output budget at slow (5.600 against 6.007 ns). The
files cannot choose the reading, so the integration notes name both. Apart
from the reference, the two timers also differ on other paths: by up to
0.065 ns of setup (func and mbist at typical) and 0.035 ns of hold (mbist at
slow, ``u_capture.buffer1.collar.fail`` to ``u_mbist.map[1]``, a register
path with the same reconvergence credit in both), which this run leaves
open. The sign-off command took its own register, a lockup latch's gate, on
its own extraction; its figure lies 0.057 ns (0.9%) above the chip timer's.

The earlier trial
-----------------

The integration notes of release 2.0 said that timing the views on the
corner SPEFs had been tried once, had moved shift setup at slow beyond the
constraint check's 1%, and had been dropped. The hand-off of release 2.0
was developed on a release 1.x database (die 3,538.08 by 1,769.04 um),
which is still in the build cache. On it, the shift file at slow written by
the layout tool on the maximum-RC SPEF and checked on the same SPEF fails as
the trial did::

    shift    slow     setup hand-off    7.3173  sign-off    7.4091  difference 0.0918 ns
    FAIL handoff_sdc: 1 faults, first: shift_slow setup slack 7.3173 ns against 7.4091, more than 1% apart

The file counts from ``u_fft.g_butterfly[0].u_butterfly.low_re_cos[10]$_DFF_P_/CLK``,
the layout tool's choice, and the sign-off constraints in OpenROAD from
``scan_lockup_5_1/GATE_N``. The same pair on the nominal SPEF read 7.4800
against 7.5442 ns, 0.85% apart, under the check's bar. So the corner SPEF
did not cause the miss: it widened a difference of registers that the
nominal SPEF had kept just under 1%. On the compact layout the same writer
happens to pick OpenROAD's register at slow, and the 2.1 trial of the
layout tool's files on the corner SPEFs passed with 0.018 ns at typical as
its largest difference. Neither reading is a proof, so the writer moved to
OpenROAD and the check compares the registers by name.

Liberty views
-------------

``scripts/compare_liberty_views.py --old`` (release 2.0's views) ``--new``
(release 2.1's), at the Liberty check's point (zero slews, 20 fF):

.. list-table::
   :header-rows: 1

   * - corner
     - arc moving most
     - 2.0
     - 2.1
     - move, ns
   * - slow
     - ``clk`` to ``rpt_hyp[8]``, early rise
     - 5.346
     - 5.632
     - +0.286 (0.322 anywhere in a table)
   * - slow
     - ``clk`` insertion, late rise
     - 3.844
     - 3.999
     - +0.155
   * - slow
     - ``smp_i[0]`` setup to ``smp_clk``
     - 0.616
     - 0.705
     - +0.089
   * - typical
     - every arc
     -
     -
     - 0
   * - fast
     - ``clk`` to ``rpt_hyp[8]``, early rise
     - 2.350
     - 2.228
     - -0.122 (0.158 anywhere)
   * - fast
     - ``smp_i[0]`` hold to ``smp_clk``
     - -0.091
     - -0.058
     - +0.033

Release 2.0's slow model was fast by up to 0.29 ns on the report outputs'
clock-to-output and asked 0.09 ns too little setup of the sample inputs; a
chip timing the block by it read up to that much optimistic setup. Its fast
model was slow by up to 0.12 ns on clock-to-output and asked 0.033 ns too
little hold of the sample inputs, both of which hide hold misses at the top.
The typical model is unchanged, as is its SPEF. The Liberty check of release
2.0's views against the block on the corner SPEFs fails on 280 arcs at slow
(worst -0.303 ns) and 272 at fast (worst +0.129 ns); release 2.1's views
pass, worst 0.020 ns::

    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0202 ns (slow rpt_hyp[8] clock to output late)

Checks
------

``make handoff-check`` on the 2.1 hand-off::

    PASS handoff_names: 24 views under amur_acq_compact equal to the signed-off views of amur_acq but for the name lines
    PASS handoff_files: 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13114 scan flops, 24 lockup latches, 2806 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3223.200 by 1610.280 um, ...
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0202 ns ...
    PASS handoff_sdc: 12 constraint files stand alone, match every name, count from the sign-off's reference registers and give the sign-off worst slacks within 1% on their corners' parasitics
    PASS handoff_spares: 980 spares in 49 groups, 56 clock nets and 196 tie nets, ...
    PASS handoff_layout: 9 layout views equal to runs/handoff-2.0-layout.sha256

``make handoff-bad`` saw every check fail on its 24 bad inputs, among them
the new ones::

    liberty_slow_on_nominal_spef: failed as it must (['  slow: rpt_valid rise clock to output early 5.3945 ns in the view, 5.6467 ns in the block'])
    sdc_other_reference: failed as it must (['  shift_slow: clock clk reference register u_peak.rpt_valid$_DFF_PP0_/CLK in the file, u_fft.g_bank[6].u_bank.u_collar.bus[1]$_DFF_PP0_/CLK in the sign-off constraints'])
    layout_def_moved: failed as it must (['  amur_acq_compact.def differs from the manifest (a8d333ed4068..., expected a3a73d167d34...)'])
    layout_gds_shape_moved: failed as it must (['  amur_acq_compact.gds differs from the manifest (d66d8f0f4d0c..., expected e7e7ba2d9b26...)'])
    PASS handoff_bad: every check failed on its 24 bad inputs

Open
----

* Apart from the reference reading, the layout tool's timer and OpenSTA
  differ by up to 0.065 ns of setup and 0.035 ns of hold on the same files;
  the cause is not found.
* The chip timer with the kit's Liberty reads 0.02 to 0.14 ns less slack
  than the sign-off command (mbist hold at slow 0.207 against 0.351 ns); the
  views follow the kit, and no check holds the chip timer's figures to the
  sign-off command's.
