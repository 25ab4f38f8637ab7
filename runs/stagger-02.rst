stagger-02 Rising against falling edges of the shift groups
============================================================

The requirement asks that the four shift-clock groups' edges arrive at
least 2 ns apart at both corners, and a group's tree and its flops' clock
pins switch on the falling edge as on the rising one. Up to release 2.1 the
stagger check held only the rising edges to 2 ns and printed the closest
rise-to-fall spacing as a figure (0 ns at slow in stagger-01 and
signoff-08). From release 2.2 the check holds every rising edge of one
group to 2 ns from every falling edge of another, with the window of each
edge running from the group's earliest early arrival to its latest late one
(5% OCV), and no common-path credit between a rising and a falling edge.

We tried to meet it with other steps, on trial layouts built like the
release with only the stagger's cell counts changed (commit b8cde14 plus
the trial's change, each in a clone with its own build folder, flow to the
final stage with four threads). The stagger check of the release's own
tree (commit ed4e04d's script) judged each final DEF.

Why the slow corner fails
-------------------------

At slow the 5% derate widens each group's window in proportion to its
delay, and each delay cell stretches the high phase by about 0.03 ns, so
the falling windows drift later than the rising ones. Release 2.1's layout
(12 cells a step, run signoff-08's build rebuilt at 2756248) at slow::

    group 0  rise  2.07 to  2.60 ns   fall 22.11 to 22.78 ns
    group 1  rise  8.80 to 10.06 ns   fall 29.21 to 30.56 ns
    group 2  rise 15.08 to 17.07 ns   fall 35.85 to 37.92 ns
    group 3  rise 21.52 to 24.20 ns   fall 42.69 to 45.44 ns

Group 3's rising window (2.7 ns wide) covers group 0's falling window, an
overlap of 1.253 ns. Moving group 3 later pushes its falling window onto
group 1's next rising edge, and moving group 1 later shortens the fast
corner's rising step from group 1 to group 2.

Trials
------

``scripts/stagger_steps.py``, a design aid that judges nothing, scales
each window linearly with the cells in its path, from group 0 to group 3 of
the twelve-cell layout, and searches every choice of 1 to 24 cells for each
of the three steps. The best is 17,
10 and 15 cells at 1.991 ns slow and 2.138 ns fast, under 2 ns. Three trials
were laid out and measured:

.. list-table::
   :header-rows: 1

   * - cells a step
     - closest rise to fall, slow, worst pair (means)
     - scaled estimate, slow
     - rising neighbours, fast, worst pair
     - func setup, slow (flow)
   * - 12, 12, 12 (release 2.1)
     - 0.000, overlap 1.253 ns (1.493)
     - overlap 1.253 ns
     - 2.530
     - +0.653
   * - 14, 14, 14
     - 0.699 (2.137), groups 1 rising, 3 falling
     - 0.420
     - 2.955
     - +0.617
   * - 17, 10, 16
     - 1.476 (3.268), groups 1 rising, 3 falling
     - 1.412
     - 2.042
     - +0.694
   * - 17, 10, 15
     - 1.619 (2.359), groups 0 rising, 2 falling
     - 1.991
     - 2.055
     - +0.666

No trial meets 2 ns at slow. The best (17, 10, 15) leaves 0.38 ns under
the bar at slow while its fast rising step from group 1 to group 2 is down
to 2.055 ns, and any further cell in step 1 or 3 costs the other corner.
Equal steps of 13 or 14 cells, which put the group means 3.2 to 3.4 ns
apart if the falling edges kept the rising edges' delay, give 2.137 ns
between the means at 14 cells once the drift of the falling edges is
counted, and 0.699 ns for the worst pair.

A step that met the requirement would also move group 3's last falling
edge later into the stopped low period (about 8 ns at slow for 43 cells),
past the tester's ``scan_en`` window of 5 ns, and delay group 3's chain
tails by up to 4 ns in the shift period. Those were not measured, since no
trial met the spacing.

Outcome
-------

The design keeps twelve cells a step, which the plan gives. The
rise-to-fall spacing at slow is a listed miss: ``signoff/pending`` holds it
under the key ``stagger`` with its figure, and the stagger check prints an
``OPEN`` line while that row is listed (Own checks, Shift stagger). The
rising edges meet 2 ns at both corners, and every edge meets it at fast.
The trials' DEFs and reports were not kept.
