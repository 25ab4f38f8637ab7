Shift-mode port timing and group balance
========================================

The first sign-off timing on the routed design (``--only
slack,electrical,clocks``, commit d87c467) passed func, mbist and capture at
every corner and failed only in shift::

    output_hold/shift: reg_rdata and 34 more ports, -3.9 ns (fast) to -8.9 ns (slow)
    port_skew/shift/slow_1p08V_125C/clk: 7.9256 ns (at most 1.2), 118 of 118 port registers over

Diagnosis: in shift the tester strobes every output at the mean clock
arrival of all four groups. ``reg_ack``, ``reg_rdata``, ``mbist_done`` and
``mbist_fail`` came from group 0, about one and a half stagger steps before
that mean, so they changed ahead of the strobe. The port skew follows from
the stagger itself: chain heads sit in group 0 and chain tails in group 3 by
design (finding BU-3).

Fix: the host pin registers and two new BIST pin registers hang on an
always-open gate of their own on group 2, half a step after the mean; the
BIST controller stays on the control gate in group 0 (commits eb2c61a,
ddd025b). The chain ends and the output-pin registers are listed as
deliberate offsets in the sign-off configuration with the stagger as reason.
A first try with the BIST controller and pin registers in group 3 left the
groups 13% apart (3,350 to 3,792 flops); the final split holds them within
8.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift output hold, worst
     - -8.9 ns
     - met (sign-off slack check 72 of 72)
   * - shift port skew
     - 118 registers over
     - met, 150 listed offsets
   * - group flops
     - 3,437 / 3,531 / 3,535 / 3,702
     - 3,407 / 3,531 / 3,570 / 3,702
