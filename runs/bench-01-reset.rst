Bench reports differ from the model in Verilator only
=====================================================

The first whole-bench run on the integrated RTL (sign-off bench check) failed
five of ten items. Apart from a bench-side offset of the sample count, the
workload's reports differed from the model in Verilator, while the same runs
in the four-state simulator matched it::

    snapshot 1 report 0: got h 0 best 505 at 99 second 423 at 102 exp 5,
                         expected h 0 best 745 at 100 second 66 at 118 exp 5

Dumps of the capture buffers, the band memory after the transform and the
spectral multiply's output all equalled the model. The inverse pipeline's
output did not. Tracing its first delay line showed the read address level
with the write address, where reset puts it two words ahead.

Cause: Verilator starts with the synchronized reset at 0, so the asynchronous
reset of a flop gets no falling edge, and the inverse pipeline's clock gate
was closed through reset, so its flops saw no clock edge either. The address
counters were never reset. The four-state simulator starts them unknown and the reset's edge from
X to 0 resets them.

Fix (commit 10e2e3f): the control unit keeps every unit gate open while the
main reset is low and for seven cycles after it. The BIST rule check in the
SRAM wrappers was also disabled through reset, since from a random start it
fired before any reset (commit be6f126).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench check items passed
     - 5 of 10
     - 13 of 13
   * - workload reports equal to the model
     - 0 of 588
     - 588 of 588
   * - snapshot period (cycles)
     - 358,594
     - 358,594
