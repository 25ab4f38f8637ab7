Clock power of release 1.2: search-phase clock gates
====================================================

Release 1.2 stops the clock of the register groups that hold still in the
search phase, with 34 clock gates written into the RTL (Amur-ACQ
specification, Search-phase clock gates; design review, Release 1.2
review). Both columns come from a sign-off of record: release 1.1 from run
signoff-03 (commit f4c9112) and release 1.2 from run signoff-05 (commit
b11df73). The still flops are counted by ``make clock-activity`` on each
run's power output (run power-01 for release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, search workload, typical corner
     - 154.0 mW
     - 122.7 mW
   * - sequential
     - 84.3 mW
     - 58.9 mW
   * - clock network
     - 25.5 mW
     - 19.7 mW
   * - combinational
     - 12.4 mW
     - 12.4 mW
   * - macros
     - 31.8 mW
     - 31.8 mW
   * - flops clocked at the full rate in the search window
     - 12,534
     - 7,591
   * - of them still (less than one change in 1,024 cycles)
     - 4,522
     - 258
   * - logic cells (sign-off size check)
     - 53,016
     - 53,591
   * - registers
     - 13,010
     - 13,015
   * - clock gates
     - 32
     - 66
   * - instances in the layout
     - 71,799
     - 74,245
   * - cell area in the layout
     - 1,369,357 um²
     - 1,399,450 um²
   * - die
     - 3,538.08 x 1,769.04 um
     - 3,538.08 x 1,769.04 um
   * - utilization, cells and macros over the core
     - 52.61%
     - 53.10%
   * - setup at slow, func and mbist
     - +0.743 ns
     - +0.834 ns
   * - hold at fast, every mode
     - +0.108 ns
     - +0.111 ns
   * - static IR drop, search, VDD and VSS
     - 0.56% and 0.57%
     - 0.49% and 0.53%
   * - static IR drop, shift, VDD and VSS
     - 0.52% and 0.75% at 64.1 mW
     - 0.41% and 0.44% at 65.8 mW
   * - stagger, worst pair at fast and at slow
     - 2.51 to 2.61 ns and 5.77 to 6.02 ns
     - 2.485 to 2.676 ns and 5.735 to 6.172 ns
   * - late arrivals within a group at fast
     - 0.144 ns at most
     - 0.142 ns at most
   * - shift groups, flops
     - 3,350 / 3,304 / 3,201 / 3,155 (6.2% apart)
     - 3,353 / 3,304 / 3,203 / 3,155 (6.3% apart)

The search power fell by 31.3 mW (20.3%), to 122.7 mW against the target of
135 mW and the plan's 128 to 130 mW. The sequential power fell by 25.4 mW
and the clock network by 5.8 mW, as the plan expected from about 4,000
stopped flops and the leaf buffers under them. 4,943 fewer flops take the
clock in the search window, more than the 4,264 that were still: the
forward datapath gate also stops the transform's registers that had
followed the band reads, and the collar read gates stop the read registers
between BIST reads. The combinational and macro power stayed where they
were. Every output bit is that of release 1.1: the locked top-level bench
passed unchanged, equivalence holds from the RTL to the final netlist, and
the internal bench checks that each new gate stops in the search.

Of the 258 flops that still hold still on a running clock, 112 are in the
peak unit, 107 of them behind its pipeline and list gates, which follow the
inverse pipeline's output valid and stay open for about three quarters of a
search. The rest lie on the unit clocks: the forward transform's stage
control and band read path (51), control (39), capture (22), the spectral
multiply (19) and smaller sets, registers that stay there by findings R2-2
and R2-4 or sets that the plan leaves alone.

The gates cost 575 logic cells and 2,446 instances, 0.49 points of
utilization, and the outline of release 1.1 was kept (run synth-03-gates).
Setup at slow gained 0.09 ns through the changes to the clock flow that the
new read gates made necessary (run close-12). Hold stayed above +0.1 ns at
fast, and the late arrivals of every group within 0.15 ns.
