Closure of release 2.0 on the compact floorplan
===============================================

The floorplan of run place-compact-01 (search in the north channel, the
transform between the band rows, capture in the south) was taken through
the whole flow, judged with ``signoff run --only slack,electrical,clocks``
between layouts, and changed at each cause found. Every run below is a full
build from synthesis or from the stage that changed, on four threads. The
figures are the final stage's own timing (flow) and, where a sign-off run
was made, the sign-off command's.

First full layout
-----------------

The floorplan of place-compact-01 (commit 4b7a27f) routed with no router or
antenna fault, and the flow read func setup +0.529 ns at slow and mbist
hold +0.023 ns at fast. The sign-off slack check passed, but its
electrical check failed on two items::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__000916_/X 11 (at most 8)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_specmul.band_bin[11]$_DFF_PP0_/D 2.554 ns (at most 2.507)

The tree stage moves each SRAM's clock tap up its unit gate's subtree to
lead the registers, and eight band macros had all taken the top net below
the forward transform's gate, with its three own loads. The slew was on a
``nor2b_1`` in the central channel whose net crosses band row A to the
spectral multiply, routed longer than the repairs had estimated.

Fixes: the tap movers pass over a net that the fanout limit of 8 fills, and
rank the macros by how little their read registers lead them, so the
tightest take the top nets first; the ECO stage sizes up each driver of a
pin over 90% of the slew limit.

Reset recovery and the read registers
-------------------------------------

With the fanout guard, the bands under the transform's gate lost a level of
lead, band 7's read came to +0.460 ns, and the main reset's recovery paths
fell to +0.059 ns: its synchronizer sat in the north channel near the reset
pin, and the repair had buffered its 13,000 loads as a chain of 35 buffers
across both band rows. The synchronizer now belongs to the central
channel's region, at the middle of its loads (recovery +0.68 ns, then
+1.31 ns at sign-off).

The reads were then the worst paths: band 5 at +0.377 ns. Its macro
launched 0.35 ns after its read registers at slow once the late and early
derates of the two branches were counted, and the path after the macro's
output held a pair of repair inverters and 0.34 ns of wire, because the
placer keeps the read registers away from the macro's pin wall. Three tries
followed:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
     - taken
   * - read registers onto their pins' rows
     - every register on a ``*_DOUT`` net placed on the first row beside
       its pin, then legalized
     - tree stage setup +0.79 ns, but the routing stage's global route
       overflowed 28,782 tracks on Metal3 (12.3% of the die over what
       detailed routing can fill), and detailed routing still had 125
       violations after five passes; stopped
     - no
   * - SRAM clocks aimed 0.8 ns ahead
     - the tree stage's aim for the SRAM taps from 0.5 to 0.8 ns, the ECO
       stage's retap too
     - func setup +0.515 ns (band 0's read); seven taps on the transform
       gate's own output slowed that ``slgcp_1`` from 0.19 to 0.56 ns
     - yes, with the next row
   * - read registers drawn within 40 um (then 60 um) of their pins
     - a register farther than that drawn along the line to its pin
     - 3.0% of the die over at placement, 8.8% (7.3% at 60 um) at the
       routing stage's global route, with 1,426 hold buffers; stopped
     - no
   * - taps through one shared buffer
     - taps taken from a unit gate's own output share one ``buf_16`` there,
       and no tap mover takes a gate's output net
     - func setup +0.526 ns in the flow, +0.534 ns at sign-off, hold
       +0.106 ns at fast; router clean
     - yes

The read registers stay where the placer puts them: drawn to the pin wall
they crowd the channel that the macros' own pins need.

The sign-off run on that layout failed its electrical check once more::

    fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_specmul.code_memory.u_clock_gate.u_cell/SCE 2.891 ns (at most 2.507)

The test enables of the 14 SRAM clock gates, which the wrappers place under
dont_touch, shared one tie-low cell across the die. A layout hook now gives
every tie load its own tie cell, those under dont_touch too, at the tree
stage.

Logic with the registers it feeds
---------------------------------

With the ties split, the reads rose to +0.618 ns, and a capture path became
the worst, +0.490 ns at slow: from the FIFO read pointer to the word count,
it crossed both band rows four times. The first vote of the placement
regions gave a cell without a unit name the region of most of its
neighbours, and some of the capture unit's next-state logic, which reads
control signals, went to the north channel. A cell now takes the region of
the named cells that its outputs reach through unnamed logic, each step
counting less (``flow/unit_regions.py``, commit b1a4497).

.. list-table::
   :header-rows: 1

   * - figure
     - neighbour vote
     - fan-out vote
   * - nets crossing band row A / B at placement
     - 371 / 233
     - 198 / 227
   * - placement's global route overflow (tracks)
     - 693
     - 77
   * - routing stage's global route, share of the die over 100%
     - 0.7%
     - 0.0%
   * - func and mbist setup at slow (flow)
     - +0.490 ns
     - +0.653 ns
   * - hold at fast (flow)
     - +0.121 ns
     - +0.127 ns
   * - cells, cell area
     - 75,261, 1,430,649 um²
     - 75,060, 1,421,684 um²

On this layout the own checks that need no sign-off output passed:
utilization 64.52%, spares (49 groups, farthest cell 290.4 um), stagger
(worst pair 2.530 ns at fast, group spread at most 0.079 ns at fast), the
chain check (8 chains of 1,627 flops).

Not checked here
----------------

The runs between layouts judged slack, electrical and clocks only; every
other check of the sign-off command, and power, ran first in the run of
record (signoff-08). The read registers' distance from their macro pins is
not held by any check.
