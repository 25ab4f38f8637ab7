Stagger of twelve cells
=======================

The first sign-off (fc5c1a6) found the worst pair of flops in neighbouring
shift groups 1.77 to 1.88 ns apart at the fast corner, against 2 ns. The
step went from nine to twelve delay cells (design-review finding S-1), and
the layout was built again from synthesis.

Stagger check (``scripts/check_stagger.py``, extracted wires) on the layout
built with the flow of commit 47db23c::

    fast groups 0-1: mean offset 3.130 ns, worst pair 2.613 ns
    fast groups 1-2: mean offset 3.041 ns, worst pair 2.508 ns
    fast groups 2-3: mean offset 3.090 ns, worst pair 2.583 ns
    slow closest rise to fall: 0.000 ns (group 0 rising, group 3 falling, 40.0 ns period)
    fast closest rise to fall: 10.271 ns (group 0 rising, group 3 falling, 40.0 ns period)
    PASS stagger: ... spread0 0.099; spread1 0.091; spread2 0.069; spread3 0.111 ...

.. list-table::
   :header-rows: 1

   * - figure
     - nine cells
     - twelve cells, first build
     - twelve cells, balance stage
   * - worst pair at fast
     - 1.77 to 1.88 ns
     - 2.50 to 2.59 ns
     - 2.51 to 2.61 ns
   * - worst pair at slow
     - 4.01 to 4.29 ns
     - 5.80 to 5.98 ns
     - 5.78 to 6.04 ns
   * - mean offsets at fast
     - 2.28 to 2.39 ns
     - 3.08 to 3.13 ns
     - 3.04 to 3.13 ns
   * - largest spread in a group at fast
     - 0.130 ns
     - 0.234 ns (group 0)
     - 0.111 ns
   * - closest rise to fall, slow and fast
     - 2.46 and 12.62 ns
     - 0 and 10.19 ns
     - 0 and 10.27 ns
   * - setup at slow, func (flow's own figure)
     - +0.79 ns
     - +0.60 ns
     - +0.87 ns
   * - hold at fast (flow's own figure)
     - +0.10 ns
     - +0.11 ns
     - +0.11 ns

Group spread
------------

The first build with twelve cells failed the check on group 0's spread
(0.234 ns at fast). Sorted by the clock gate above them, its flops lay in
branches whose mean arrivals differed by up to 0.15 ns: the control gate's
1,656 flops at 1.16 ns, the sample clock mux's 476 at 1.18 ns, the spectral
multiply at 1.25 ns, the inverse input at 1.28 to 1.31 ns, and the main reset
synchronizer alone at 1.08 ns. The tree builder balances the inputs of the
gates, not the trees below them.

A first branch balance at the tree stage, on estimated wires, left 0.167 ns.
The tree stage and the routing stage time the design with several corners
and with parasitics that the layout tool extracts and reads back, and in
those sessions the branches of group 0 arrived within 0.05 ns of each other.
A session with the fast views alone and the tool's own model of the routed
wires, as the stagger check has it, found them 0.1 ns apart. The balance
stage (``flow/balance.tcl``) now runs after routing in such a session:
buffers ahead of the control gate (3), the sample clock mux (2), the capture
gate (2) and the reset synchronizer (5) bring every branch within 0.04 ns of
the latest, and a routed repair restores hold (+0.017 ns before it, +0.098 ns
after, at fast).

Setup
-----

The first build with twelve cells came out at +0.60 ns of setup at slow on
the flow's extraction, against +0.75 to +0.79 ns before. The worst paths were
reset recovery from the main reset synchronizer into stage 1 of the inverse
pipeline, through a chain of seven single-strength buffers that placement's
repair had strung. Setup is now repaired with 0.8 ns in hand at the tree,
global-route and routed stages, which gave +0.87 ns.

Scan enable window
------------------

``scripts/scan_enable_window.tcl`` on the same layout, shift mode, one corner
a session::

    GROUP slow 3 delayed clock rises 21.600 ns, falls 42.842 ns after the rising edge of clk
    SCAN_EN slow earliest at a root mux select 1.273 ns, latest at a scan or gate enable 4.575 ns (28460 pin edges)
    WINDOW slow scan_en may move 1.569 ns after a stopped low period begins at the earliest
    GROUP fast 3 delayed clock rises 9.388 ns, falls 29.585 ns after the rising edge of clk
    SCAN_EN fast earliest at a root mux select 0.552 ns, latest at a scan or gate enable 2.076 ns (28460 pin edges)

The specification sets the window at 5 ns after the stopped period begins to
10 ns before the next rising edge.
