006 Shift-group roots on the routed clock
=========================================

Make run 5f221c1 met timing (setup 0.733 ns at slow, hold 0.103 ns at fast)
and passed the electrical sign-off check, but once extracted the group trees
no longer matched: group 2 came out 0.15 ns deeper than the others at the
fast corner, and its registers spread over 0.20 ns.

::

  group 1 fast registers  3539  min  1.409  mean  1.443  max  1.497
  group 2 fast registers  3543  min  1.474  mean  1.598  max  1.675
  shift_group_mismatch_fast_ns 0.152

Two causes. The SRAM advance had hung the gate of the 64x64 macro straight
onto a net four levels up, and the long wire to the gate slowed that net's
other loads, most of them in group 2. And the tree stage matches the roots
on placement estimates, which read the groups' trees differently from the
extraction.

Each advanced gate is now driven by a buffer placed beside its new driver,
which takes the long wire. The routing stage extracts the routed clock,
reads the SPEF back, adds root buffers to the shallower groups, and routes
them before the repair on extracted wires.

.. list-table::
   :header-rows: 1

   * - layout
     - group depth from the root, fast
     - largest difference
     - group 2 spread, fast
     - setup WNS, slow
     - hold WNS, fast
   * - 5f221c1
     - 1.471, 1.443, 1.598, 1.509 ns (mean arrival)
     - 0.152 ns
     - 0.201 ns
     - 0.733 ns
     - 0.103 ns
   * - buffered SRAM gates
     - 1.461, 1.430, 1.575, 1.464 ns (mean arrival)
     - 0.143 ns
     - 0.130 ns
     - 0.747 ns
     - 0.095 ns
   * - and roots matched after routing
     - 1.248, 1.225, 1.232, 1.215 ns
     - 0.033 ns
     - 0.129 ns
     - 0.746 ns
     - 0.064 ns

Spreads are of the midpoint between early and late arrival. The project's
stagger check judges late arrivals in shift mode and was not run here.

The sign-off timing checks on 5f221c1 (``--only slack,electrical,clocks``)
passed electrical and every func, mbist and capture item. What failed is
shift mode alone: hold on functional D inputs between groups (797 endpoints,
-6.8 ns at fast, -15.6 ns at slow), output hold on reg_rdata (35 ports), and
port skew (828 port registers, the stagger's offsets).
