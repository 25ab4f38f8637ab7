Placement with full scan and staggered shift groups
===================================================

Every flop was swapped for ``sg13g2_sdfrbpq_1`` after the floorplan, and eight
chains were stitched by location after a first placement, then placed again
timing-driven (commit 3a79e02). The inverse pipeline was split over three
unit gates so that the four shift groups are equal within 10%.

.. list-table::
   :header-rows: 1

   * - group
     - units
     - flops
   * - 0
     - capture, registers, control, BIST controller, spectral multiply,
       inverse input and stage 0
     - 3,437
   * - 1
     - forward transform
     - 3,531
   * - 2
     - inverse stages 1 to 3
     - 3,535
   * - 3
     - inverse stages 4 to 9, peak
     - 3,702

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - without scan
     - with scan
   * - worst setup slack
     - +0.68 ns
     - +0.64 ns
   * - worst hold slack before the tree
     - -0.80 ns
     - -0.71 ns

Chains are 1,775 and 1,776 flops with 24 lockup latches. The shift
simulation on the placed netlist passes every chain; the chain report and the
floorplan check pass. In shift, functional paths into scan flops' D pins
between groups show hold misses before the tree (797 endpoints, worst
-15.1 ns with the slow step); D is not captured while ``scan_en`` is high, so
the shift constraints carry a false path to those pins with that reason.
