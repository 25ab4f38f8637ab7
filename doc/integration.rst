Amur-ACQ integration notes
==========================

Amur-ACQ (``amur_acq``) is the FFT acquisition engine of a GLONASS G1
timing receiver, which captures 2 ms snapshots of 2-bit samples and reports
the best and second-best correlation peak of every frequency hypothesis.

It is delivered as one flat hard block in IHP SG13G2 with 14 kit SRAMs. The
ports, registers and report timing are specified in the interface document
(Amur-ACQ interface), and the design behind them in the specification
(Amur-ACQ specification). These notes give what the chip must provide around
the block.

Outline and pins
----------------

The die is 3,689.28 by 1,844.64 um (6.806 mm²), with its long side west to
east and its origin at the lower-left corner. The block uses every routing
layer up to TopMetal1. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span, um
   * - west
     - Metal3
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``
     - y = 1,329.72 to 1,616.09
   * - east
     - Metal3
     - ``rpt_valid``, ``rpt_hyp``, ``rpt_best_mag``, ``rpt_best_phase``,
       ``rpt_second_mag``, ``rpt_second_phase``, ``rpt_exp``
     - y = 145.75 to 432.12
   * - north
     - Metal4
     - ``rst_n``, ``reg_req``, ``reg_wr``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x = 1,599.06 to 2,090.42
   * - north
     - Metal4
     - ``clk``
     - x = 1,844.64
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - x = 1,110.62 to 1,844.64
   * - north to south
     - TopMetal1
     - ``VDD``, ``VSS``
     - 73 straps, see Supplies

The exact pin shapes are in the LEF.

Supplies
--------

The supply pins are 73 TopMetal1 straps, 20 um wide, running north to south
from die edge to die edge. They are centred at x = 34.64 + 50 n um, with
``VSS`` for even ``n`` and ``VDD`` for odd ``n``. The block has one supply
of 1.2 V, and the SRAM array supply is joined to ``VDD`` inside the block.

The chip must feed each rail through six TopMetal2 taps, three over the
north edge and three over the south edge:

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres x, um
     - tap centres y, um
   * - ``VDD``
     - 584.64, 1,884.64, 3,084.64
     - 5.00 and 1,839.64
   * - ``VSS``
     - 634.64, 1,834.64, 3,034.64
     - 5.00 and 1,839.64

The block's share of the static IR drop is 2% of 1.2 V at 1.25 times the
power of the search phase, which is 1.6% (19.2 mV) at the search phase's own
power, measured from these taps. In shift, with every scan flop toggling at
50% on the 25 MHz clock, the share is 2% (24 mV). The drop in the chip's
grid ahead of the taps is outside these figures. A first estimate on the
placed block, before the clock tree, gave 11.9 mV at the 99th percentile at
92 mA.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - modes
     - note
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - func, mbist
     - main clock
   * - ``smp_clk``
     - 8.192 MHz (122.07 ns)
     - func, mbist
     - asynchronous to ``clk``, no phase relation needed
   * - ``clk``
     - 25 MHz (40 ns, 50% duty cycle)
     - shift, capture
     - tester clock, ``smp_clk`` unused

Both clocks must run while either reset is low.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - main domain and registers
     - 500 ns
   * - ``smp_rst_n``
     - sample domain and sample count
     - 500 ns

Both are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. A register request that is high
when ``rst_n`` ends, or rises within 4 ``clk`` cycles of that, can be
acknowledged without being performed, and ``STATUS.LOST`` then records it.
A request that rises later is performed. ``test_mode`` holds every internal
reset inactive.

Register port
-------------

The register port is asynchronous to every clock of the chip and uses a
four-phase handshake on ``reg_req`` and ``reg_ack``. The host keeps
``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high.
``reg_ack`` follows each edge of ``reg_req`` within 6 ``clk`` cycles. The
protocol and the registers are specified in the interface document
(Amur-ACQ interface, Register port and Registers).

Report port
-----------

A report is one cycle of ``rpt_valid`` with its fields, synchronous to
``clk``. The port has no backpressure. Reports leave at fixed cycles after
the transform starts, so the receiver must take every report in its cycle
and can match it to its hypothesis by cycle count.

.. list-table::
   :header-rows: 1

   * - event, B = 2
     - cycles after the transform starts
   * - transform done
     - 57,527
   * - first report
     - 59,616
   * - report of the ``i``-th hypothesis
     - 59,616 + 1,024 ``i``

A snapshot of 294 hypotheses takes 358,594 cycles on the bench. The fields
hold until the next report.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 0
     - 8.138 ns
   * - shift
     - 1
     - 1
     - 0
     - 40 ns
   * - capture
     - 1
     - 0
     - 0
     - 40 ns
   * - mbist
     - 0
     - 0
     - 1
     - 8.138 ns

``test_mode`` is static through a scan session. All 14,210 flops are scan
flops on eight chains from ``scan_in[k]`` to ``scan_out[k]``, of 1,777 flops
(chains 0 and 1) and 1,776 flops (chains 2 to 7). A chain's length in shift
cycles is its number of flops.

To spread the shift current, the flops are clocked in four groups whose
clocks are staggered by one delay step each (about 3.1 ns at the fast
corner and 7.1 ns at the slow corner) while ``scan_en`` is high. Every chain
starts in group 0 and ends in group 3, with a lockup latch at every change
of group. ``scan_out`` is therefore launched 21.7 to 24.4 ns after the
``clk`` edge at the slow corner and 9.4 to 10.6 ns at fast.

A tester that drives every input 20 ns after the rising edge of ``clk`` and
strobes every output 38 ns after it meets the shift and capture budgets at
both corners. ``scan_en`` may change only while ``clk`` is stopped low, at
least 5 ns after the stopped period begins and at least 10 ns before the
next rising edge. The stopped period begins where the rising edge that would
follow the last pulse is left out, one period after that pulse's rising
edge. The scan note (Amur-ACQ scan, Shift timing) gives the figures behind
these times.

The chain and group file is generated by ``make scan-chains`` into
``build/place/scan_chains.txt``, and later from the final database. It lists
every flop and lockup latch of each chain in shift order with its group, and
its format is described in the scan note (Amur-ACQ scan, Chain file).

Memory BIST
-----------

Raising ``mbist_en`` (asynchronous, with ``test_mode`` low and ``clk`` at
122.88 MHz) aborts the engine and runs March C- on all 14 macros. The test
takes about 10,300 cycles. ``mbist_done`` then rises and ``mbist_fail`` is
valid, and both hold while ``mbist_en`` stays high. Both fall within 6 cycles
of the fall of ``mbist_en``. Register ``MBIST_MAP`` gives the failing
macros. The memories are left invalid, so the host must load the code
spectrum again after a BIST.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget
   * - ``smp_i``, ``smp_q``
     - func, mbist
     - input delay 50 ns on ``smp_clk``
   * - ``rpt_*``
     - func, mbist
     - output delay 3.7 ns on ``clk``
   * - ``reg_*``, ``rst_n``, ``smp_rst_n``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - func, mbist
     - asynchronous, 8 ns inside the block
   * - every pin
     - shift, capture
     - input and output delay 16 ns on ``clk``

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with
20 fF.

Hand-off views
--------------

``make handoff`` builds the views from the final layout:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout, with the kit SRAMs merged
   * - LEF
     - outline, pins and blockages
   * - Liberty
     - timing model of the block at slow, typical and fast, each written in
       a session with that corner alone
   * - netlist
     - final Verilog netlist with scan and the clock tree
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints for func, shift, capture and mbist

The views land in ``build/handoff``. The constraints count the port budgets
from the mean clock arrival of the registers through a helper of the sign-off
command (``at_mean_arrival``); a chip flow without it takes the same budgets
against ``clk`` with the block's mean insertion delay as source latency.
