Release 1.1
===========

Release 1.1 is the design of commit f4c9112 as the sign-off of record
(signoff-03) built it. The clone of that run was brought to commit b817068,
which adds the recorded figures and changes no input of synthesis or layout,
so that the stages were not run again. On that build:

* ``signoff run signoff/amur_acq.toml --release`` (29 minutes),
* ``make handoff`` and ``make handoff-check`` (16 minutes together, beside
  the release run).

Release run
-----------

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  clocks       17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS amur_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the run of record (setup +0.743 ns at slow, hold
+0.108 ns at fast, 154.0 mW, IR drop 0.56% and 0.57%). At a release the
mutants check counts the top-level testbench alone: 27 of 30 (90%) and 16
of 20 in control logic (80%). With the internal bench as well, the run of
record caught 29 of 30 mutants (96.7%) and 18 of 20 in control logic (90%).

Hand-off checks
---------------

::

    PASS handoff_files: GDS, database, DEF, netlist and SPEF equal to the final build; 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13010 scan flops, 24 lockup latches, 2643 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3538.080 by 1769.040 um, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0207 ns (slow rpt_valid clock to output late)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%

A few arcs of the Liberty views against the block's own timing at its ports:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to ``rpt_valid`` rising, late, view / block
     - ``smp_i[0]`` rising, setup, view / block
   * - slow
     - 5.099 / 5.079 ns
     - -0.156 / -0.156 ns
   * - typical
     - 3.251 / 3.238 ns
     - -0.136 / -0.135 ns
   * - fast
     - 2.191 / 2.183 ns
     - -0.107 / -0.106 ns

Worst slacks from the stand-alone constraints on the hand-off netlist and
SPEF, against the sign-off constraints read the same way (setup and hold,
ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, mbist
     - 0.688 / 0.249, equal
     - 2.447 / 0.129, equal
     - 2.900 / 0.074, equal
   * - shift
     - 7.617 / 0.249, equal
     - 13.578 / 0.129, equal
     - 16.814 / 0.074, equal
   * - capture
     - 17.445 / 0.249 against 17.454 / 0.249
     - 18.378 / 0.129, equal
     - 18.831 / 0.074, equal

These slacks rest on the hand-off SPEF, a single nominal extraction, so
they differ from the sign-off command's own (+0.743 ns setup at slow and
+0.108 ns hold at fast), which extracts at maximum and minimum RC.

Not done: the abstract was placed in an empty die but no wire was routed to
its pins, and the kit's extra DRC rules did not run on this GDS
(runs/drc-01.rst).
