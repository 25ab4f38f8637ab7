004 Timing on extracted wires
=============================

The first final stages on the scan design reported hold misses of up to
0.5 ns at the slow corner, all into SRAM inputs, while the repair on
extracted wires in the routing stage reported a hold slack of +0.08 ns.

::

  u_ifft.g_stage[0].u_stage.out_im[2]$_DFF_P_ to u_ifft.g_stage[1].g_ram.u_delay.g_256.u_sram.u_macro/A_DIN[18]
     1.00    3.25   library hold time
            -0.51   slack (VIOLATED)

The final stage had run the extraction but never handed it to the timer: the
layout tool keeps extracted wires out of timing until a SPEF is read back,
so that report timed every net with no wire at all. The same session with
the SPEF read back gives the figures below, which agree with the repair.
Two changes made on the wrong reading (exact extraction inside the repair,
clock trees without non-default rules) were taken back.

The final stage now writes the SPEF and reads it back before any report.

.. list-table::
   :header-rows: 1

   * - final stage
     - setup WNS, slow
     - hold WNS, all corners
     - note
   * - extraction not read
     - 0.858 ns
     - -0.505 ns
     - no wire load on any net
   * - SPEF read back
     - 0.750 ns
     - 0.095 ns
     - hold at fast 0.100 ns

Router violations 0, antenna violations 0, cell area 1,529,167 um2.
