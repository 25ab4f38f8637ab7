Release run of 1.2, with the bench of the release
=================================================

Release 1.2 is the design of commit b11df73, with the top-level testbench,
the internal bench's reset run and the pending row of commit f69bb74, as the
sign-off of record signoff-06 built it. On that build, in the clone of the
run:

* ``signoff run signoff/amur_acq.toml --release --out build/signoff/release``
  (26 minutes),
* ``make handoff`` and ``make handoff-check`` (beside the release run).

Run of record
-------------

``make signoff SIGNOFF_FLAGS=--record`` at f69bb74 in a clean clone
(runs/signoff-06.rst). Report lines of the sign-off command::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  clocks       17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 13015 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3054 cycles after the resets, register write and reads correct
    PASS stagger: slow 0-1 mean 7.435 worst 6.172; slow 1-2 mean 7.073 worst 5.735; slow 2-3 mean 7.059 worst 5.778; spread0 0.075; spread1 0.120; spread2 ...
    PASS clock_slew: the constraints set no clock-path slew limit (no set_max_transition -clock_path in 9 files, none run in modes func shift capture mbis ...
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes on 133/0 134/0 134/2 134/4 134/22 134/25; TM2.bR places: DEF 0, GDS 0
    PASS utilization: 53.10% (cells 1399450 um2 in 74245 instances, macros 1891610 um2 in 14, core 6198437 um2), target 52% +- 2.0
    PASS ir_drop: VDD 5.0 mV (0.41%) from 6 taps, VSS 5.3 mV (0.44%) from 6 taps at 65.8 mW in shift (13015 flop outputs at 50% of 25 MHz, parasitics extr ...
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected

Release run
-----------

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  corners      18 of 18 items passed
    PASS  clocks       17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    FAIL  mutants      1 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The one failed item is the control draw of the mutants check, which is on
the pending list as a ``tool:`` row (``amur_acq:mutants:control``)::

    fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent) [open: tool: ...]

The all draw passes: the top-level testbench alone caught 26 of 30 (86.7%,
bar 85%). The control draw stays at 12 of 20 (60%, bar 70%). Every other
check passed with the figures of the run of record (setup +0.834 ns at
slow, hold +0.111 ns at fast, 122.7 mW, IR drop 0.49% and 0.53%), and the
record check found all 18 recorded figures equal. The release run of
release 1.2 therefore ends in SIGNOFF FAIL, on the ``tool:`` row alone.

Mutants of the release draw
---------------------------

The draw is the one of every run since b11df73 (seed 0). The table is taken
from the run's ``mutants/mutants.csv``; "caught by" names the top-level run
that the report gives, and the class is that of the checks note (Mutants of
release 1.2), for each mutant that the top-level testbench misses. 96 and
98 were proved equivalent by the sign-off command and replaced by 110 and
111.

=====  ========  ===========  =================  ======
no.    draw      verdict      caught by          class
=====  ========  ===========  =================  ======
0      all       caught       test=scan_search   -
1      all       survived     -                  (c)
2      all       caught       test=scan_search   -
3      all       caught       test=scan_search   (a)
4      all       caught       test=scan_search   -
5      all       caught       test=empty_list    (a)
6      all       survived     -                  (c)
7      all       caught       test=scan_search   -
8      all       caught       test=mbist_fault   -
9      all       caught       test=mbist_fault   -
10     all       caught       test=mbist_fault   -
11     all       caught       test=empty_list    -
12     all       caught       test=scan_search   -
13     all       caught       test=scan          -
14     all       caught       test=scan_search   -
15     all       caught       test=mbist_fault   -
16     all       caught       test=resets        -
17     all       caught       test=scan_search   -
18     all       caught       test=scan_search   -
19     all       survived     -                  (b)
20     all       caught       test=empty_list    -
21     all       caught       test=scan_search   -
22     all       caught       test=mbist_fault   -
23     all       caught       test=scan_search   -
24     all       caught       test=scan_search   -
25     all       caught       test=scan_search   -
26     all       survived     -                  (b)
27     all       caught       test=scan_search   -
28     all       caught       test=mbist_fault   -
29     all       caught       test=mbist_fault   -
90     control   caught       test=scan_search   -
91     control   survived     -                  (b)
92     control   survived     -                  (b)
93     control   survived     -                  (b)
94     control   survived     -                  (b)
95     control   caught       test=mbist_fault   -
96     control   equivalent   -                  -
97     control   survived     -                  (b)
98     control   equivalent   -                  -
99     control   survived     -                  (b)
100    control   survived     -                  (b)
101    control   caught       test=mbist_fault   -
102    control   caught       test=mbist_fault   -
103    control   caught       test=scan_search   -
104    control   caught       test=empty_list    -
105    control   caught       test=mbist_fault   -
106    control   caught       test=mbist_fault   -
107    control   survived     -                  (b)
108    control   caught       test=registers     -
109    control   caught       test=scan_search   -
110    control   caught       test=scan_search   -
111    control   caught       test=registers     -
=====  ========  ===========  =================  ======

Scores of the top-level testbench alone:

======================  ===========  ===========  ===================
draw                    release-03   release-04   bar
======================  ===========  ===========  ===================
all                     24 of 30     26 of 30     26 of 30 (85%)
control                 12 of 20     12 of 20     14 of 20 (70%)
======================  ===========  ===========  ===================

The two new catches are 3 (``test=scan_search``) and 5
(``test=empty_list``), the class (a) misses. The eight control misses are
class (b). The internal bench's run ``internal`` catches 93, 97, 100 and 107
in the sign-off command's mutants check, and its run ``reset_clears``
catches 91, 92, 94 and 99 on the RTL in ``make internal``; with both benches
the run of record caught 27 of 30 and 16 of 20 (signoff-06).

Hand-off checks
---------------

::

    PASS handoff_files: GDS, database, DEF, netlist and SPEF equal to the final build; 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13015 scan flops, 24 lockup latches, 2813 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3538.080 by 1769.040 um, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst -0.0211 ns (slow rpt_best_phase[8] clock to output early)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%

Worst slacks from the stand-alone constraints on the hand-off netlist and
SPEF equal those of the sign-off constraints read the same way, as in
release-03: setup +0.687 ns at slow and hold +0.089 ns at fast in func and
mbist. They rest on the hand-off SPEF, a single nominal extraction, so hold
at fast reads under the sign-off command's +0.111 ns.

Not done: the abstract was placed in an empty die but no wire was routed to
its pins, and the kit's extra DRC rules did not run on this GDS
(runs/drc-01.rst).
