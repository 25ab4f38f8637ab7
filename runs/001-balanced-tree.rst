001 Balanced tree
=================

The first clock tree on the placed design (before scan) was built with the
tree builder's defaults, leaves of 8 and a buffer distance of 160 um. The
builder spends skew on timing by itself: it clocked the SRAMs well ahead of
the registers, by amounts that differ from macro to macro, and the register
latency came out at 3.6 to 3.7 ns at the slow corner.

::

  [INFO CTS-0901]  Latency 603.5 - 3850.7 ps, skew 3247.2 ps, largest slew at a register 113.1 ps
  group 1 slow registers  3531  min  3.629  mean  3.699  max  3.750
  group 1 slow macros       16  min  2.580  mean  2.696  max  2.793

The SRAM lead is to be set by the flow (about 0.5 ns, see the budgets of the
architecture document), so the tree is now built balanced, with a skew limit
of 0, which later repairs also keep. The SRAM wrapper gates are then moved up
their unit's tree by the flow's own script.

.. list-table::
   :header-rows: 1

   * - tree
     - register latency, slow
     - register latency, fast
     - SRAM lead at slow
     - clock buffers
   * - default (skew on purpose)
     - 3.52 to 3.77 ns
     - 1.46 to 1.64 ns
     - 0.7 to 1.1 ns, uncontrolled
     - 2,723
   * - balanced (skew limit 0)
     - 3.26 to 3.43 ns
     - 1.39 to 1.50 ns
     - none, before the flow's advance
     - 2,623

A tree built without timing (``-no_timing``) was also balanced but 1 ns
deeper (4.4 ns at slow). Timing after repair was not measured in this run.
