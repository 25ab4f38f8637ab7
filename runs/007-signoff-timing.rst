007 Sign-off timing on the routed design
========================================

The sign-off timing checks (``--only slack,electrical,clocks``) were run on
make run 36b97c7 and again on d87c467. The first run left one hold miss
that the layout owns, in capture mode:

::

  fail hold/capture/slow_1p08V_125C: -0.13353 ns (at least 0), reg_req to u_regs.u_req_sync.sync_stage1$_DFF_PP0_/D

The constraints cut hold on the asynchronous inputs in func mode, where
their synchronizers wait, but in capture mode the tester drives them with a
minimum delay of 0, and the flow repaired hold in func alone. The routing
and final stages now time capture mode beside func at both corners, and
hold repair covers it (about 300 more cells).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 36b97c7
     - d87c467
   * - setup slack, func, slow
     - 0.793 ns
     - 0.789 ns
   * - hold slack, func, fast
     - passed
     - 0.114 ns
   * - hold slack, capture, slow
     - -0.134 ns
     - 0.377 ns
   * - clock slew at typical
     - passed
     - 64.5 ps
   * - electrical
     - 37 of 37
     - 37 of 37
   * - slack items
     - 66 of 72
     - 69 of 72
   * - clock items
     - 23 of 26
     - 23 of 26

The flow's own final report on d87c467 reads setup 0.746 ns at slow, hold
0.068 ns at fast and in capture, 0 router violations, 0 antenna violations
and 0 wiring faults, 80,288 cells with 1,532,030 um2 of cell area.

What still fails lies in shift mode and in the constraints, not in the
layout. Output hold on reg_rdata (35 ports, -3.9 ns at fast, -8.9 ns at
slow) comes from the tester's strobe at the mean clock arrival of all four
groups, while u_regs sits in group 0, two stagger steps early. Port skew
(118 port registers, 3.4 to 7.9 ns against 1.2 ns) is the stagger itself,
which the design review (BU-3) meant to list as deliberate offsets.

The project's stagger check on 36b97c7 passed the spread within each group
at fast (0.065 to 0.096 ns, limit 0.15 ns) and failed the worst-pair offset
between neighbouring groups at fast (1.46 to 1.79 ns, limit 2.0 ns), while
the mean offsets were 2.25 to 2.39 ns. The gap is the early and late
derates over the delay steps and the trees, which the step length in the
RTL has to cover.
