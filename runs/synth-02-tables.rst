Synthesis of release 1.1: inverse twiddles from tables
=====================================================

Release 1.1 takes the CORDIC out of each of the inverse pipeline's four
twiddle multipliers and reads the twiddles from constant tables of the
CORDIC's outputs (256, 64, 16 and 4 entries). Both releases were synthesized
flat at the slow corner with registers kept (``make synth``), release 1.0 at
commit 2ac1d02 and release 1.1 at commit b92f861, before any layout. Logic
cells exclude buffers and ties.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, 1.0
     - logic cells, 1.1
     - registers, 1.0
     - registers, 1.1
   * - capture
     - 2,685
     - 2,684
     - 941
     - 941
   * - forward transform
     - 15,994
     - 15,915
     - 3,531
     - 3,531
   * - spectral multiply
     - 2,083
     - 2,069
     - 427
     - 427
   * - inverse pipeline
     - 32,326
     - 23,711
     - 7,143
     - 5,943
   * - peak
     - 1,896
     - 1,920
     - 473
     - 473
   * - control
     - 3,523
     - 3,430
     - 846
     - 846
   * - registers
     - 2,882
     - 2,887
     - 784
     - 784
   * - BIST controller
     - 315
     - 324
     - 57
     - 57
   * - top
     - 33
     - 36
     - 8
     - 8
   * - total
     - 61,737
     - 52,976
     - 14,210
     - 13,010

The design lost 8,761 logic cells (14.2%) and 1,200 registers. The inverse
pipeline accounts for 8,615 cells and every register; the other units moved
by less than 100 cells, which is the spread between two runs of the same
RTL. The plan expected about 9,900 cells and 1,250 registers. Counting the
registers by name in the two netlists, each multiplier went from 505, 503,
501 and 499 flops (stages 1, 3, 5 and 7) to 208, 204, 200 and 196: the
CORDIC's 313 went, and the angle register (10, 8, 6 or 4 bits) and the
20-bit cosine and sine register came in. The tables and the fold of
quadrants 1 and 2 are new logic of their own, read here as the rest of
the difference from the plan. The saving is close enough to the plan that
the netlist was not searched further.

The shift groups were derived again from this netlist (commit b92f861). The
forward transform's bank 7 moved to group 2 and the BIST controller to
group 3, each on a gate of its own, which gives groups of 3,350, 3,304,
3,201 and 3,155 flops (6.2% apart). Without the move they would have been
3,407, 3,531, 2,974 and 3,098 (18.7%).

The floorplan generator sized the outline from this netlist: synthesized
cell area 1.0427 mm² with 0.1888 mm² for the scan flops and 10% for the tree
and repairs (9.5% measured on release 1.0), which gives a die of 3,538.08 by
1,769.04 um (6.259 mm²) at 52.37% planned utilization, against 6,805,393 um²
for release 1.0.
