Still flops in the search window
================================

The flops of release 1.1 were counted whose clock pin toggles at the full rate
of clk in the search window while their output changes less than once in
1,024 cycles. The inputs are the sign-off output of the run of record
(commit f4c9112): the activity that the power check annotated, taken from the
gate-level workload bench (seed 1) between 2,507,048 ns and 4,965,636 ns,
about 302,100 cycles; the power of each instance at the typical corner; and
the final netlist. A flop counts as clocked when its clock pin is within 1%
of 2.45761e+08 toggles per second, and as still when its output toggles fewer
than 120,000 times per second, which is fewer than about 295 changes in the
window. Each flop is traced up the clock tree through buffers, inverters and
delay cells to the clock gate that drives it. The 24 scan lockup latches are
left out.

The measurement is ``scripts/clock_activity.py``, run as ``make
clock-activity`` with ``SIGNOFF_OUTPUT`` set to the run's
``signoff/amur_acq`` folder::

    clock clk at 2.45761e+08 toggles/s (122.880 MHz), full rate within 1%
    still: Q below 120000 toggles/s, less than one change in 1024 cycles
    flops: sg13g2_sdfrbpq_1 12881, sg13g2_sdfrbpq_2 129
    latches left out: sg13g2_dllrq_1 24
    clock_activity: 4522 of 12534 flops clocked at the full rate hold still (13010 flops in all), 23.481 mW

Of the 12,534 flops clocked at the full rate, 4,522 (36%) hold still, and
they draw 23.5 mW of the 154 mW that the power check gives for the run. The
other 476 flops are in the sample clock domain. Every clock gate passed the
clock for all or nearly all of the window (the delay-line gates of the
inverse pipeline for 99.997% of it), so the stillness is that of the data.

Results
-------

By unit (the first two levels of the instance name, generate indices
collapsed), main rows:

=======================  =====  =======  =====  ========
unit                     still  clocked  all    still mW
=======================  =====  =======  =====  ========
u_regs                   782    782      782    4.177
u_fft.g_bank[*]          712    1816     1816   3.831
u_fft.g_butterfly[*]     709    1058     1058   3.740
u_ctrl.u_next_hyp        651    654      654    2.995
u_fft                    412    657      657    2.204
u_peak                   196    311      311    0.975
u_ctrl                   181    192      192    0.925
u_capture.buffer0        152    152      152    0.802
u_capture.buffer1        152    152      152    0.802
u_ifft                   145    199      199    0.731
u_ifft.g_stage[*]        136    5744     5744   0.777
u_capture                76     155      155    0.379
u_specmul                66     211      211    0.340
13 other units           152    451      927    0.803
total                    4522   12534    13010  23.481
=======================  =====  =======  =====  ========

By clock gate (the gate's instance without ``.u_cell``):

=======================================  =====  =======  =====  ========
clock gate                               still  clocked  all    still mW
=======================================  =====  =======  =====  ========
u_fft_gate                               1744   3304     3304   9.260
u_control_gate                           1585   1599     1599   7.944
u_capture_gate                           382    467      467    1.994
u_peak_gate                              257    473      473    1.292
u_ifft_gate                              201    379      379    1.043
u_specmul_gate                           90     427      427    0.470
u_fft_east_gate                          89     227      227    0.515
u_ifft_middle_gate                       80     891      891    0.466
u_mbist_gate                             57     57       57     0.304
u_port_gate                              35     35       35     0.184
u_ifft_late_gate                         0      609      609    0.000
delay-line gates of stages 3 to 9        0      4064     4064   0.000
no gate (stagger root 0, sample mux)     2      2        478    0.011
total                                    4522   12534    13010  23.481
=======================================  =====  =======  =====  ========

Nearly three quarters of the still flops sit under two gates. Under the
control gate almost every flop holds still: the register file (782 of 782)
and the next-hypothesis unit (651 of 654). Under the forward transform's gate
about half hold still, mostly the banks' input registers (``din_q``, 448) and
the CORDIC pipelines of the butterflies (``x_pipe``, ``y_pipe`` and
``z_pipe``, 508). In the capture buffers the read data and the collars' read
addresses hold still. The inverse pipeline's delay lines and the flops under
its late gate all move. The two flops on clk without a gate are the main
reset synchronizer.

A stricter threshold gives fewer flops (``--cycles``):

======================  =====  ========
one change in           still  still mW
======================  =====  ========
1,024 cycles            4522   23.481
2,048 cycles            4110   21.336
4,096 cycles            3528   18.289
16,384 cycles           3080   15.956
======================  =====  ========

Of the 4,522, 1,997 never change in the window.

Limits
------

- The power of a still flop is that of the flop alone. The clock tree below
  each gate and the gate's own power are not counted, and no saving from
  gating is estimated here.
- The figures hold for one workload, seed and window at the typical corner.
  The rate is an average over the window, so a flop that changes in one
  burst of fewer than about 295 edges counts as still.
- Whether an enable exists that could stop a still flop's clock was not
  examined.
- The scan lockup latches, the SRAM macros and the sample clock domain are
  not covered, nor are the capture phase, scan shift and the memory BIST.

``make clock-activity-bad`` runs the measurement on six bad copies of its
inputs (activity cut mid-line and at a line boundary, a flop renamed, the
clock line removed, a flop left out of the power table, no netlist), and it
failed on each of them.
