002 Shift-group roots
=====================

The balanced tree matches the registers at the clock pin, but it does so by
hanging the four stagger muxes at different depths of the top of the tree.
Measured from each root, the trees below differ by 0.45 ns at the fast
corner, while the stagger needs them matched within 0.15 ns (design review,
finding LM-1).

::

  shift group 0: 2155 registers, 0.744 to 0.824 ns from the root, mean 0.793, at fast
  shift group 1: 3531 registers, 1.040 to 1.118 ns from the root, mean 1.075, at fast
  shift group 2: 900 registers, 0.747 to 0.836 ns from the root, mean 0.789, at fast
  shift group 3: 7143 registers, 1.193 to 1.284 ns from the root, mean 1.243, at fast

Every mux now takes clk from the net of the earliest root (group 0 on both
inputs), and the shallower groups get buffers behind their mux until their
trees are as deep as the deepest. The stage stops if the means differ by
more than 0.15 ns.

.. list-table::
   :header-rows: 1

   * - roots
     - tree depth from the root, fast (groups 0 to 3)
     - largest difference
   * - as the tree builder left them
     - 0.793, 1.075, 0.789, 1.243 ns
     - 0.453 ns
   * - joined and deepened
     - 1.252, 1.246, 1.254, 1.247 ns
     - 0.027 ns

Both figures are on placement estimates. Run 006 shows what routing does to
them.
