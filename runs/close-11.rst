Closure of release 1.1: the read path of forward bank 7
=======================================================

The first 1.1 layout (RTL at b92f861, the new outline, the 1.0 flow) routed
clean with hold at +0.109 ns at fast, but setup at slow fell to +0.592 ns on
the flow's extraction (1.0: +0.87 ns). Every path under +0.6 ns was a read
of band macro 7 into its own read registers::

    u_fft.g_bank[7].u_bank.u_sram.u_macro -> u_fft.g_bank[7].u_bank.read_data[27]
      u_fft_east_gate.u_cell/GCLK                      1.85
      clksram_10/X (sg13g2_buf_4)                      2.63   0.35
      u_sram.u_clock_gate.u_cell/GCLK                  3.18   0.55
      u_macro/A_CLK                                    3.42
      read_data[27]/CLK (capture, less one period)     2.91
      slack                                            0.59

Bank 7 had moved to shift group 2 on a gate of its own (finding R1-1). That
gate sits beside the stagger roots at the centre of the die and its 228
registers lie 1.7 mm east, so the tree under it is a long trunk. To clock the
macro 0.5 ns ahead of the registers, the tree step taps that trunk five
levels up, about 1 mm from the macro, and one ``sg13g2_buf_4`` then drives
the whole distance. The slow edge at the macro's gate cost 0.55 ns, and the
macro came 0.5 ns late instead of 0.5 ns early.

Attempts
--------

Each figure is the flow's own extraction after the final stage unless it is
marked as the sign-off command's.

.. list-table::
   :header-rows: 1

   * - attempt
     - setup at slow
     - hold at fast
     - outcome
   * - first layout, bank 7 wholly on its own gate
     - +0.592 ns
     - +0.109 ns
     - macro 0.5 ns late
   * - a repeater every 500 um on a long macro branch
     - not routed
     - not routed
     - bank 7's macro later still at the tree (3.38 ns against 3.03), since
       each repeater cost more than the 0.15 ns the tap choice allows; dropped
   * - every unit gate more than 500 um from its registers moved to them
     - +0.744 ns
     - +0.109 ns
     - eight gates moved and every tree grew 0.3 ns deeper; the macro could
       tap no higher than its own gate; dropped
   * - only the east gate moved (1,600 um); taps held within 600 um
     - +0.429 ns; +0.668 ns
     - +0.100 ns; +0.106 ns
     - dropped
   * - bank 7's macro on the forward gate, its registers on the east gate
       (RTL 0f4b3c2)
     - +0.657 ns; sign-off +0.747 ns
     - sign-off +0.145 ns
     - kept
   * - macro lead of 0.7 ns in place of 0.5 ns
     - no change at bank 7
     - not measured
     - the tap stops at the next pair of inverters; dropped
   * - read registers under another gate than their macro's clocked one
       buffer later at the tree
     - +0.636 ns
     - +0.083 ns
     - a path from inverse stage 0 to stage 1 became the worst and 2,100
       cells more were placed; dropped
   * - routed ECO: read registers of every macro read under +0.8 ns clocked
       one buffer later
     - +0.769 ns; sign-off +0.790 ns
     - sign-off +0.108 ns
     - bank 4's read (+0.790 ns) took over, and group 2's late arrivals
       spread 0.150 ns at fast against 0.15 ns; dropped

After the run of record, one more attempt took the tree buffers out from
under every macro's own gate, so that the macro clock pins hang on the
gate's output (20 pins moved; bank 4's macro came to 2.49 ns at the tree
against 2.73 ns). The sign-off command then read setup at +0.764 ns, on bank
7's read, and hold at +0.100 ns at fast, at the bound. The gain of 0.02 ns
did not repay the hold margin and a second run of record, so the change was
not kept.

With the macro on the forward gate, the macro leads the forward registers as
in release 1.0, but bank 7's read registers hang on the east gate's tree,
which the balance stage matches to the other branches of group 2 at the fast
corner. At slow that tree, whose delay is mostly wire, comes out about
0.2 ns earlier than the forward tree, and the read path loses that much.
Making the registers later at slow made group 2 too wide at fast, which the
stagger needs narrow.

Result
------

Release 1.1 keeps the macro on the forward gate. On this layout the flow's
extraction still ranks bank 7's read first (+0.657 ns). The sign-off
command, which extracts at maximum RC, reads setup at +0.743 ns at slow in
the run of record (signoff-03) and ranks a read of band macro 4 first::

    u_fft_gate.u_cell/GCLK                               1.918
    clksram_7/X (sg13g2_buf_4)                           2.625
    u_fft.g_bank[4].u_bank.u_sram.u_clock_gate/GCLK      2.903
    four tree buffers (clkbuf_*__000937_)                3.590   0.69
    u_macro/A_CLK                                        3.590
    read_a[25]/CLK (capture, less one period)            3.345
    slack                                                0.743

The tree builder balanced the macro's two clock pins to the tree's depth
with four buffers under the macro's own gate, and the tap of the macro clock
lead could not climb far enough to make up for them, so the macro comes
0.25 ns after its read registers. The sign-off report lists only its worst
paths, so bank 7's slack at sign-off is not known beyond lying above
+0.743 ns. Both reads lie under the +0.8 ns that release 1.0 kept
(+0.908 ns) on one extraction or the other. Setup still leaves 9.1% of the period, and hold is
+0.108 ns at fast.

The sign-off command also read one report register's wire at 321 fF against
its 300 fF limit, where the flow's extraction gave 290 fF. A routed ECO stage
(``flow/eco.tcl``) now gives every driver loaded over 90% of its limit the
next drive strength and routes its nets again. It upsized that one register
and left the flow's own setup and hold figures as they were. The sign-off
command read hold at fast at +0.145 ns on the layout before the ECO stage
and at +0.108 ns in the run of record, after it, which routed the design
again; setup moved from +0.747 to +0.743 ns.
