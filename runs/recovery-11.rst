Area and power recovery of release 1.1
======================================

Release 1.1 reads the inverse pipeline's twiddles from constant tables of
the CORDIC's outputs in place of four CORDICs (run synth-02-tables), moves
forward bank 7's registers and the BIST controller to other shift groups,
and sizes a new outline at 52% utilization. Both columns come from a
sign-off of record: release 1.0 from run signoff-02 (commit 2ac1d02),
release 1.1 from run signoff-03 (commit f4c9112).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - logic cells (sign-off size check)
     - 61,737
     - 53,016
   * - registers
     - 14,210
     - 13,010
   * - instances in the layout
     - 81,161
     - 71,799
   * - cell area in the layout
     - 1,537,093 um²
     - 1,369,357 um²
   * - die
     - 3,689.28 x 1,844.64 um = 6,805,393 um²
     - 3,538.08 x 1,769.04 um = 6,259,005 um²
   * - utilization, cells and macros over the core
     - 50.85%
     - 52.61%
   * - power, search workload, typical corner
     - 169.9 mW
     - 154.0 mW
   * - setup at slow, func and mbist
     - +0.908 ns
     - +0.743 ns
   * - hold at fast, every mode
     - +0.125 ns
     - +0.108 ns
   * - static IR drop, search, VDD and VSS
     - 0.62% and 0.63%
     - 0.56% and 0.57%
   * - static IR drop, shift, VDD and VSS
     - 0.87% and 0.44% at 76.6 mW
     - 0.52% and 0.75% at 64.1 mW
   * - stagger, worst pair at fast and at slow
     - 2.51 to 2.61 ns and 5.78 to 6.04 ns
     - 2.51 to 2.61 ns and 5.77 to 6.02 ns
   * - late arrivals within a group at fast
     - 0.111 ns at most
     - 0.144 ns at most
   * - shift groups, flops
     - 3,407 / 3,531 / 3,570 / 3,702 (8.7% apart)
     - 3,350 / 3,304 / 3,201 / 3,155 (6.2% apart)
   * - scan chains
     - 1,776 and 1,777 flops
     - 1,626 and 1,627 flops

The logic cells fell by 14.1%, the cell area in the layout by 10.9%, the die
by 8.0% and the search power by 9.4%. Every output bit is that of release
1.0: the locked top-level bench passed unchanged, the twiddle unit bench
compares every table entry with the model and every output of the new
multiplier with the 1.0 one, and equivalence holds from the RTL to the final
netlist.

Setup at slow lost 0.165 ns, below the +0.8 ns that 1.0 kept, on a read of
band macro 4; the flow's own extraction ranks bank 7's reads first
(runs/close-11.rst). Hold at fast kept +0.1 ns. The late
arrivals of group 3 lie within 0.144 ns at fast, close to the 0.15 ns
allowed. The balance stage matches the means of a group's branches, so the
spread inside a branch stays as the tree builder left it.
