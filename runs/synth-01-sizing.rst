Trial synthesis and the number of forward butterflies
=====================================================

The whole design was synthesized flat at the slow corner for each accepted
number of forward butterflies, with registers kept so that the netlist pairs
with the RTL (``make sizes``, commit 89c71d2). Logic cells exclude buffers
and ties.

.. list-table::
   :header-rows: 1

   * - unit
     - B = 1
     - B = 2
     - B = 4
   * - capture
     - 2,719
     - 2,676
     - 2,745
   * - forward transform
     - 11,371
     - 15,962
     - 26,440
   * - spectral multiply
     - 2,077
     - 2,090
     - 2,077
   * - inverse pipeline
     - 32,410
     - 32,298
     - 32,566
   * - peak
     - 1,901
     - 1,911
     - 1,906
   * - control
     - 3,484
     - 3,495
     - 3,532
   * - registers
     - 2,881
     - 2,883
     - 2,881
   * - BIST controller
     - 315
     - 319
     - 310
   * - logic cells
     - 57,189
     - 61,663
     - 72,487
   * - registers
     - 13,667
     - 14,205
     - 15,329

B = 1 comes nearest the planned 33,000 cells but gives a snapshot period of
301,056 + 114,899 = 415,955 cycles, over the 358,810-cycle (2.92 ms) goal.
B = 2 is the smallest count that meets the goal, so ``FFT_BUTTERFLIES`` stays
at 2. At every B the design is far above 33,000: the inverse pipeline alone
holds about 32,300 cells, most of them in its four twiddle multipliers (about
6,900 each with their CORDIC) and its 4,064 delay flops. The planned size is
corrected to about 62,000 logic cells; nothing was padded or cut. Keeping
registers costs 13% at B = 2 (64,648 cells against 57,084 without).

Synthesis estimated the clock met with 0.03 ns to spare. The worst path runs
through two CORDIC iterations in one stage
(``u_fft.g_butterfly[0].u_butterfly.u_cordic.z_pipe[2]`` to ``z_pipe[3]``),
about 35 cells deep. It closed at placement (place-01-first).
