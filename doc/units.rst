Amur-ACQ units
==============

This note fixes the boundaries between the units of ``amur_acq``: their
ports, handshakes and fixed latencies. Shared parameters and the two bus
types (``mbist_bus_t``, ``frame_tag_t``) are in ``acq_pkg``. Every unit is
clocked through a coarse clock gate on one of the four shift-group roots and
reset by the synchronized main reset, active low, asserted asynchronously.
The forward transform has two gates and the inverse pipeline three, so that
their flops can join the groups of the regions where they lie. Registers and
control share one gate.

Top level and wrappers
----------------------

``amur_acq`` holds the ports, the two reset synchronizers, the stagger
roots, the test clock mux of the sample domain, the unit clock gates and the
units. Kit cells are instantiated only in wrappers:

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit cell
     - ports
   * - ``acq_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``acq_sync``
     - two flops
     - ``clk``, ``rst_n``, ``d``, ``q`` (parameter ``RESET_VALUE``)
   * - ``acq_reset_sync``
     - two flops
     - ``clk``, ``rst_n`` (raw), ``test_mode``, ``rst_n_out``
   * - ``acq_clock_mux``
     - ``sg13g2_mux2_2``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
   * - ``acq_delay_step``
     - twelve ``sg13g2_dlygate4sd3_1``
     - ``in``, ``out``
   * - ``acq_sram_512x64``, ``acq_sram_256x64``, ``acq_sram_64x64``
     - single-port kit macros
     - see below
   * - ``acq_sram_2p512x32``, ``acq_sram_2p256x32``
     - two-port kit macros
     - see below

A single-port wrapper has ``clk``, ``scan_en``, ``test_mode``, the functional
port (``men``, ``wen``, ``ren``, ``addr``, ``din``, ``dout``) and the BIST pins
(``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
``bist_din``). A two-port wrapper has the same with ``a_`` and ``b_``
prefixes on both sets. The macro clock passes a clock gate in the wrapper
that stops it while ``scan_en`` is high. ``test_mode`` holds the functional
and BIST enables low. Bit masks are tied to all ones and ``A_DLY`` and
``B_DLY`` to 1. Read data is the macro's output, valid in the cycle after the
read; the user registers it. The wrapper asserts that no functional access
(``men`` high) occurs in the cycle before or the cycle after a change of the
BIST enable.

``acq_mbist_collar`` (parameters ``WIDTH``, ``ADDR_BITS``, ``WORDS``,
``TWO_PORT``) sits beside each macro. It registers the BIST bus, drives the
macro's BIST pins from those registers, gates the unit's functional memory
enables with ``block``, and compares read data with the background one cycle
after each BIST read, keeping a sticky ``fail``. Addresses at or beyond
``WORDS`` are skipped. Ports: ``clk``, ``rst_n``, ``mbist``
(``mbist_bus_t``), ``a_men_in``, ``b_men_in``, ``a_men_out``, ``b_men_out``,
the BIST pins of port A and port B, ``a_dout``, ``b_dout``, ``fail``.

Capture
-------

::

  module acq_capture (
    input  logic        clk, rst_n,          // main domain
    input  logic        smp_clk, smp_rst_n,  // after the test mux; synchronized reset
    input  logic        scan_en, test_mode,
    input  logic [1:0]  smp_i, smp_q,
    input  logic        start,               // pulse: begin a capture
    input  logic        abandon,             // pulse: drop a capture in progress
    output logic        busy,
    output logic        done,                // pulse: capture complete
    output logic        aborted,             // pulse: aborted by a sample-domain reset
    output logic        smp_in_reset,        // sample domain in reset, seen in clk
    output logic [31:0] sample0,             // count of sample 0 of the latest capture
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [63:0] rd_data0, rd_data1,  // CAPTURE_READ_LATENCY after rd_en
    input  acq_pkg::mbist_bus_t mbist,
    output logic [1:0]  mbist_fail);

Forward transform
-----------------

::

  module acq_fft #(
    parameter int BUTTERFLIES = acq_pkg::FFT_BUTTERFLIES,
    parameter int EAST_BANK = 7) (           // bank on east_clk
    input  logic        clk,
    input  logic        east_clk,            // same edges as clk in function
    input  logic        rst_n, scan_en, test_mode,
    input  logic        start,               // pulse: transform the capture buffers
    input  logic        abort,               // pulse: stop at once
    output logic        busy,
    output logic        capture_free,        // pulse: stage 0 has read the buffers
    output logic        done,                // pulse: transform complete
    output logic [4:0]  exponent,            // valid from done to the next start
    output logic        cap_rd_en,
    output logic [8:0]  cap_rd_addr,
    input  logic [63:0] cap_rd_data0, cap_rd_data1,
    input  logic        srch_rd_en,
    input  logic [13:0] srch_rd_bin,         // frequency bin, natural order
    output logic [15:0] srch_rd_data,        // {Q, I}, SEARCH_READ_LATENCY after srch_rd_en
    input  acq_pkg::mbist_bus_t mbist,
    output logic [7:0]  mbist_fail);         // band 0 to 7

The transform lasts a fixed number of cycles from ``start`` to ``done`` at a
given B: 114,688/B plus the hand-overs, at most 57,624 cycles at B = 2.
``east_clk`` clocks the registers of band bank 7 alone. It comes from a
second gate with the same enable on another group root, so that the bank's
flops fall into the shift group of the region where they lie. The bank's
macro and its gate stay on ``clk`` (``acq_fft_bank`` has a ``memory_clk``
for them), because the tree of 228 registers under the second gate could
not clock the macro ahead of its read registers.


CORDIC
------

::

  module acq_cordic (
    input  logic              clk,
    input  logic [13:0]       angle,         // fraction of a turn
    output logic signed [9:0] cosine, sine); // CORDIC_LATENCY cycles later

A free-running pipeline with one result a cycle, used by every forward
butterfly. It holds 313 flops, two iterations a register stage.

Spectral multiply
-----------------

::

  module acq_specmul (
    input  logic        clk, rst_n, scan_en, test_mode,
    input  logic        frame_start,         // pulse: first cycle of a frame
    input  logic        frame_zero,          // with frame_start: drain frame
    input  logic [13:0] frame_center,        // with frame_start: carrier bin c
    input  acq_pkg::frame_tag_t frame_tag,   // with frame_start
    output logic        frame_read_done,     // pulse: last band read of the frame issued
    output logic        srch_rd_en,
    output logic [13:0] srch_rd_bin,
    input  logic [15:0] srch_rd_data,
    input  logic        code_wr,
    input  logic [7:0]  code_wr_addr,
    input  logic [63:0] code_wr_data,
    output logic        out_valid,
    output logic        out_first,           // element j = 0
    output logic [15:0] out_re, out_im,
    output acq_pkg::frame_tag_t out_tag,     // with out_first
    input  acq_pkg::mbist_bus_t mbist,
    output logic        mbist_fail);

Frames follow each other without a gap: ``frame_start`` comes every 1,024
cycles during a search. ``out_valid`` is high for 1,024 consecutive cycles a
frame, at a fixed latency after ``frame_start``. A drain frame gives zeros.
Code writes come only while the engine is not running.

Inverse pipeline
----------------

::

  module acq_ifft (
    input  logic        clk,                 // input, frames and stage 0
    input  logic        middle_clk,          // stages 1 to 3
    input  logic        late_clk,            // stages 4 to 9
    input  logic        rst_n, scan_en, test_mode,
    input  logic        flush,               // pulse at a search start: no frame in flight
    input  logic        in_valid, in_first,
    input  logic [15:0] in_re, in_im,
    input  acq_pkg::frame_tag_t in_tag,      // with in_first
    output logic        out_valid, out_first, out_last,
    output logic [9:0]  out_index,           // position p in output order
    output logic [15:0] out_re, out_im,      // code phase bitrev10(p)
    output acq_pkg::frame_tag_t out_tag,     // held through the output frame
    input  acq_pkg::mbist_bus_t mbist,
    output logic [2:0]  mbist_fail);         // delay 512, 256, 128

Element ``p`` of frame ``i`` leaves 18 cycles after element ``p`` of frame
``i + 1`` enters (1,042 cycles after it entered itself), while ``in_valid``
stays high. The three clocks come from three unit gates with one enable, so
that the pipeline's flops fall into the shift groups of the regions where
they are placed. Outputs are
given only for frames that entered after the last ``flush``.

Inverse twiddle multiplier
--------------------------

::

  module acq_ifft_twiddle #(
    parameter int GROUP_BITS = 10,           // 10, 8, 6, 4 at stages 1, 3, 5, 7
    parameter int START = 0) (               // count loaded at start
    input  logic        clk, rst_n,
    input  logic        start,               // pulse: a frame enters the pipeline
    input  logic [15:0] in_re, in_im,
    output logic [15:0] out_re, out_im);     // two cycles after the input

A position count, loaded with ``START`` when a frame enters the pipeline, runs
``TWIDDLE_LEAD`` (2) cycles ahead of the data at the multiplier. From it the
unit forms the twiddle's angle in ``GROUP_BITS`` bits, registers it, and reads
the cosine and sine from a constant table of ``acq_cordic``'s outputs into a
register, folding quadrants 1 and 2 on the way. The table has
``2^(GROUP_BITS - 2)`` entries of 20 bits (256, 64, 16 and 4) and is built at
elaboration by a constant function that repeats the CORDIC's iteration. The
product is split at the low byte of the data over two register stages. The
specification gives the arithmetic (Amur-ACQ specification, Inverse twiddle
tables).

Peak selection
--------------

::

  module acq_peak (
    input  logic        clk, rst_n,
    input  logic        abort,               // clears the list, no pending report
    input  logic        in_valid, in_first, in_last,
    input  logic [9:0]  in_index,
    input  logic [15:0] in_re, in_im,
    input  acq_pkg::frame_tag_t in_tag,
    output logic        rpt_valid,
    output logic [8:0]  rpt_hyp,
    output logic [15:0] rpt_best_mag, rpt_second_mag,
    output logic [9:0]  rpt_best_phase, rpt_second_phase,
    output logic [4:0]  rpt_exp,
    output logic [31:0] rpt_sample0);        // for the SAMPLE0 register

``rpt_valid`` rises exactly ``REPORT_LATENCY`` (6) cycles after the cycle of
``in_last``, for frames whose tag has ``report`` set. The report registers
lie at the east edge.

Control
-------

::

  module acq_ctrl (
    input  logic        clk, rst_n,
    input  logic        run,
    input  logic [293:0] hyp_list,           // committed list
    input  logic        engine_abort,        // level: BIST holds the engine
    output logic        cap_start, cap_abandon,
    input  logic        cap_busy, cap_done, cap_aborted, cap_smp_in_reset,
    input  logic [31:0] cap_sample0,
    output logic        fft_start, fft_abort,
    input  logic        fft_busy, fft_capture_free, fft_done,
    input  logic [4:0]  fft_exponent,
    output logic        frame_start, frame_zero,
    output logic [13:0] frame_center,
    output acq_pkg::frame_tag_t frame_tag,
    input  logic        frame_read_done,
    output logic        ifft_flush, peak_abort,
    output logic        running, capturing, transforming, searching, band_valid,
    output logic [15:0] snapshots,
    output logic        capture_enable, fft_enable, search_enable);  // unit clock gates

The gated units keep their clocks while the main reset is low and for
seven cycles after it, so that every flop behind a coarse gate is reset at a
clock edge even where a simulator gives the asynchronous reset no edge.

The first frame of a search starts at most 16 cycles after ``fft_done``, and
the next transform at most 16 cycles after the last ``frame_read_done`` of a
search (when the next capture is complete).

Registers
---------

::

  module acq_regs (
    input  logic        clk, rst_n,
    input  logic        reg_req, reg_wr,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        run,
    output logic [293:0] hyp_list,
    output logic        code_wr,
    output logic [7:0]  code_wr_addr,
    output logic [63:0] code_wr_data,
    input  logic        running, capturing, transforming, searching, band_valid,
    input  logic [15:0] snapshots,
    input  logic        capture_aborted,     // pulse
    input  logic        report_valid,
    input  logic [4:0]  report_exponent,
    input  logic [31:0] report_sample0, capture_sample0,
    input  logic        mbist_done, mbist_fail, memories_invalid,
    input  logic [13:0] mbist_map);

Memory BIST
-----------

::

  module acq_mbist (
    input  logic        clk, rst_n,
    input  logic        mbist_en,            // synchronized
    input  logic        test_mode,
    output logic        engine_abort,
    output acq_pkg::mbist_bus_t mbist,
    input  logic [13:0] fail,
    output logic        mbist_done, mbist_fail,
    output logic [13:0] map,
    output logic        memories_invalid);   // pulse at the start and the end of a test
