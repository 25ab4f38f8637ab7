003 Hold margin
===============

Hold repair with a margin of 0.1 ns everywhere, which the SRAM inputs need,
found 5,787 endpoints under the margin and added 6,172 hold buffers, 1.9% of
the cell area. Most of those endpoints are register to register paths that
already met hold.

::

  [INFO RSZ-0046] Found 5787 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6172 hold buffers.

The margin is now 0.05 ns, and the SRAM clock pins carry another 0.05 ns of
hold uncertainty in the layout session only (``flow/hold_margin.tcl``), so
the macro inputs keep 0.1 ns.

.. list-table::
   :header-rows: 1

   * - hold margin
     - endpoints repaired
     - hold buffers
     - cell area
     - setup WNS, slow
   * - 0.1 ns everywhere
     - 5,787
     - 6,172
     - 1,327,361 um2
     - 1.03 ns
   * - 0.05 ns, 0.1 ns into SRAMs
     - 1,564
     - 2,266
     - 1,296,266 um2
     - 1.03 ns

Figures are after the tree stage, on placement estimates, before scan.
