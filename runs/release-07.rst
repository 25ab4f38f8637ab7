Release run and hand-off of release 2.0
=======================================

On the build of the run of record signoff-08 (commit 4ca2f97, clean
clone), ``signoff run signoff/amur_acq_compact.toml --release`` ran with its
own output folder, and ``make handoff``, ``make handoff-check``, ``make
handoff-bad``, ``make timing-correlation``, ``make clock-activity-bad`` and
``make utilization-bad`` ran beside it.

Release run
-----------

The release run took 27 minutes and ended in SIGNOFF FAIL on the mutants
check alone, whose control draw is the ``tool:`` row of ``signoff/pending``::

    PASS  lock         3 of 3 items passed
    ...
    PASS  rtl          7 of 7 items passed
    FAIL  mutants      1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent) [open: tool: ...]
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the top-level bench alone counts. Its all draw passes (26 of
30, 86.7%), and its control draw catches 12 of 20, the draw and the eight
misses of releases 1.2 to 1.4 (91, 92, 93, 94, 97, 99, 100 and 107). The
internal bench catches each of them (checks note, Mutants of release 1.2).
Every other check passes, the record check among them: the 18 figures of
``runs/signoff.csv`` came out the same.

Hand-off
--------

``make handoff`` wrote 24 views under the cell name ``amur_acq_compact``
from the signed-off database, and ``make handoff-check`` passed::

    PASS handoff_names: 24 views under amur_acq_compact equal to the signed-off views of amur_acq but for the name lines
    PASS handoff_files: 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13114 scan flops,
      24 lockup latches, 2806 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3223.200 by 1610.280 um, obstructions on
      Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst -0.0208 ns
      (slow rpt_exp[1] clock to output early)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%
    PASS handoff_spares: 980 spares in 49 groups, 56 clock nets and 196 tie nets, equal to
      build/handoff/amur_acq_compact.def; 98 flops on 18 clock gates with their phases ...

``make handoff-bad`` saw every check fail on its bad inputs (``PASS
handoff_bad: every check failed on its 20 bad inputs``), the seven of the
name check among them: a GDS shape moved, a GDS whose top is still
``amur_acq``, a LEF pin moved, a cell master changed in the netlist, a
capacitance changed in the slow SPEF, and the old name kept in a Liberty
cell and in an SDC ``current_design``. ``make clock-activity-bad`` failed
on its seven bad inputs, the new limit under the count among them, and
``make utilization-bad`` on its layout without standard cells.

Flow timing against sign-off
----------------------------

``make timing-correlation`` on this build::

    mode     corner check       eco    final  signoff  over 0.05 ns
    func     slow  setup     0.653    0.653    0.658
    func     fast  hold      0.130    0.130    0.126
    shift    slow  setup     5.766    5.766    6.064  eco -0.298, final -0.298
    shift    fast  setup    16.215   16.215   16.338  eco -0.123, final -0.123
    capture  slow  setup    17.566   17.566   17.536
    mbist    slow  hold      0.337    0.337    0.351

Every slack of every mode and corner agrees within 0.05 ns, and every
macro clock arrival within 0.022 ns, but shift setup. That is the output
path of chain 1's tail, ``u_mbist.mbist[5]`` to ``scan_out[1]``, in the flow
and at sign-off alike, timed against a reference pin: the layout tool takes
the reference register's early arrival with reconvergence credit, where
sign-off takes its late arrival, the cause named in runs/correlation-02.rst
for ``rpt_valid`` in release 1.3.

Not run
-------

The kit's extra DRC rules and density, as at every release.
