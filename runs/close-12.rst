Closure of release 1.2: macro reads and the late arrivals of group 3
====================================================================

The first layout with the search-phase gates (RTL at 4e14ec9, flow of
release 1.1) routed clean, and sign-off read hold +0.121 ns at fast and
setup +0.670 ns at slow, under the +0.743 ns of release 1.1. Every path
under +0.8 ns was a macro read into registers that now sit on gates of
their own: inverse stage 0's delay memory into its collar read registers
(``u_collar_read_gate``) and capture buffer 0 into its read register
(``u_read_gate``)::

    u_ifft_gate.u_cell/GCLK                                     2.264
    clksram_11/X (sg13g2_buf_4, 222 fF, slew 0.36 ns)           2.794
    g_512.u_sram.u_clock_gate.u_cell/GCLK                       3.138
    u_macro/B_CLK                                               3.329
    u_collar.read_b[18]/CLK (capture, less one period)          3.232
    slack                                                       +0.670

The branch balance matches a read gate's registers to the rest of their
group, while the macro's clock hangs deep in its unit gate's tree: a
buf_4 tap drove up to 1 mm of wire to the macro's own gate, and the tree
builder put two to four buffers under that gate (0.42 ns at capture
buffer 0). The macros came 0.1 to 0.26 ns after their read registers.

Attempts
--------

Figures are the sign-off command's (slack, clocks and electrical checks
on the layout, one corner a session) unless marked as the flow's, and
the stagger check's for the late arrivals within a group at fast.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at slow
     - hold at fast
     - late arrivals, worst group
     - outcome
   * - first layout, flow of release 1.1
     - +0.670 ns
     - +0.121 ns
     - 0.134 ns
     - macro reads late
   * - macro clock pins straight on their gates
     - +0.676 ns
     - +0.121 ns
     - 0.134 ns
     - the gate cell alone drove the pins at 0.32 ns of slew; a
       ``sg13g2_buf_8`` follows the gate in the next layout
   * - and a ``sg13g2_buf_16`` for every macro tap
     - +0.859 ns
     - +0.046 ns (shift, capture)
     - 0.134 ns
     - a scan hop into the sample domain, timed on clk in test modes only,
       lost its hold once the branches moved
   * - and capture mode in the balance stage's hold repair
     - +0.859 ns
     - +0.124 ns
     - 0.131 ns
     - all passed, but the floorplan had grown the die 1.7% for the gates'
       cells (run signoff-04)
   * - the outline of release 1.1 held
     - +0.757 ns
     - +0.111 ns
     - 0.170 ns (group 3)
     - band 7's read again the worst path; the stagger check failed
   * - and macro taps moved on routed wires in the ECO stage
     - +0.768 ns
     - +0.111 ns
     - 0.170 ns
     - band 7 no longer worst; the worst path is the enable of
       ``u_ifft_middle_gate``
   * - and a balance buffer that overshoots by more than the shortfall
       taken out again
     - not run
     - not run
     - 0.170 ns
     - group 3's earliest flops are a BIST branch of two registers and the
       peak unit's branches, its latest the delay lines
   * - branch means within 0.02 ns
     - not run
     - not run
     - 0.151 ns
     - one picosecond over
   * - branch means within 0.01 ns, overshoot up to 0.03 ns
     - +0.854 ns
     - +0.111 ns
     - 0.177 ns
     - the balance matches means, and the delay lines lie 0.05 ns above
       their own mean, more on the late derate
   * - and a trim of each branch's earliest arrival, midway arrivals,
       0.12 ns
     - +0.744 ns
     - +0.111 ns
     - 0.177 ns
     - the trim's model left out the late derate
   * - the trim on late arrivals, 0.12 ns
     - +0.834 ns
     - +0.111 ns
     - 0.151 ns
     - the stagger check, on the extracted wires after routing, reads
       0.04 ns more than the balance session
   * - the trim on late arrivals, 0.08 ns
     - +0.834 ns
     - +0.111 ns
     - 0.142 ns
     - kept (commit b11df73)

Result
------

The kept flow hangs each macro's clock pins on its own gate through one
``sg13g2_buf_8``, drives every macro tap with a ``sg13g2_buf_16``, moves
the taps of macros that lead their read registers by less than 0.5 ns at
slow in the ECO stage (band 1, 2 and 7 and inverse stage 1), times capture
mode in the balance stage's hold repair, matches branch means within
0.01 ns and then trims every group's late arrivals to 0.08 ns on the
balance session's model. The worst setup path at sign-off is now the
enable of ``u_ifft_middle_gate``, launched by the control unit's reset
hold, which also feeds the enables of the 34 new gates (+0.834 ns); band
7's read follows. The flow's own extraction reads setup 0.17 ns worse
(+0.659 ns), on band 7's read.

Each added buffer costs about 0.04 ns at fast, and the trim added 20 of
them, 17 in group 3 and 3 in group 1. The run of record is signoff-05.
