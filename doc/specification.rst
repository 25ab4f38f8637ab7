Amur-ACQ specification
======================

Amur-ACQ is the common-code FFT acquisition engine of a GLONASS G1 timing
receiver. It captures a 2 ms snapshot of 2-bit I and Q samples at 8.192 Msps,
transforms it once in a 16,384-point forward FFT at 500 Hz a bin, and then
searches up to 294 frequency hypotheses. For each hypothesis it multiplies the
1,024 band bins that lie on the code's 1 kHz lines by the stored conjugate code
spectrum, runs a streaming 1,024-point inverse FFT, and reports the best and
second-best correlation peak with its code phase.

The block is one flat level, ``amur_acq``, in IHP SG13G2 at 122.88 MHz, with
14 kit SRAMs and about 53,000 logic cells. This document specifies the design
as built at release 1.1: arithmetic, memories, timing, clocking, test,
floorplan, power grid and budgets. Ports and registers are specified in the
interface document (Amur-ACQ interface), which is the reference for
verification. What the chip needs around the block is in the integration notes
(Amur-ACQ integration notes).

Release 2.0 lays the RTL of release 1.4 out again in a smaller outline, as a
level of its own, ``amur_acq_compact``. Its floorplan, pins, supply taps and
spares are given in Release 2.0 compact outline, at the end of this document.
The other sections hold for both levels unless they say otherwise.

Sizes and throughput
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - main clock ``clk``
     - 122.88 MHz, 8.138 ns
   * - sample clock ``smp_clk``
     - 8.192 MHz, 122.07 ns, asynchronous to ``clk``
   * - snapshot
     - 16,384 samples, 1,024 words of 16 samples, 245,760 ``clk`` cycles
   * - forward transform
     - radix-2 DIF, 14 stages of 8,192 butterflies, 114,688/B cycles
   * - search
     - up to 294 hypotheses of 1,024 cycles
   * - snapshot period, 294 hypotheses, B = 2
     - 57,344 + 14 hand-overs + 301,056 cycles, at most 358,810 (2.92 ms)

``FFT_BUTTERFLIES`` (B) is the number of forward butterflies a cycle. The RTL
accepts 1, 2 and 4, and the block is built with B = 2 (see Sizing below).

Sample format
-------------

A sample is two 2-bit codes, ``smp_i`` and ``smp_q``, taken on the rising
edge of ``smp_clk``. Bit 1 of a code is the sign and bit 0 the magnitude:

.. list-table::
   :header-rows: 1

   * - code
     - 00
     - 01
     - 10
     - 11
   * - value
     - +1
     - +3
     - -1
     - -3

A capture word holds 16 consecutive samples. Sample ``n`` of the word lies in
bits ``4n+3:4n`` as ``{q[1:0], i[1:0]}``. Samples are counted in the sample
domain from the release of ``smp_rst_n``. The release passes a two-flop
synchronizer in that domain, so the sample taken on the third rising edge of
``smp_clk`` after ``smp_rst_n`` rises has count 0 (a release within the setup
time of the first edge moves count 0 one edge later). The count wraps at
2^32. A word always starts at a
count that is a multiple of 16.

Capture
-------

A capture fills capture buffer 0 with words 0 to 511 of the snapshot
(samples 0 to 8,191) and capture buffer 1 with words 512 to 1,023. Sample 0
of a snapshot is the first sample of the first word that completes after the
capture starts. A word completes when the main domain pops it from the FIFO,
four to five ``clk`` cycles after the ``smp_clk`` edge that follows its last
sample (one sample period after that sample while ``smp_clk`` runs). While
no capture runs, the main domain pops and discards every FIFO word. The
sample count of sample 0 is kept with the snapshot and is readable (register
``SAMPLE0``) while the snapshot's reports leave, so the reported code phases
have a time reference on the receiver's sample count.

The words cross into ``clk`` through a four-word FIFO in flops, with Gray
pointers through two-flop synchronizers. Each FIFO entry carries the 64-bit
word and bits 31:4 of its first sample's count.

A sample-domain reset (``smp_rst_n``) aborts a capture in progress. The abort
is flagged (``STATUS.CAPTURE_ABORTED``) and the capture starts again. The
reset request reaches the main domain through its own synchronizer. The
synchronized write pointer passes two more flops than the reset request, and
the request blocks both pops and capture completion, so a stale pointer
comparison during a sample reset can never complete a capture.

Forward transform
-----------------

Data and memory layout
~~~~~~~~~~~~~~~~~~~~~~

The band memory holds 16,384 complex bins of 8-bit signed I and Q. A word
holds four bins: bin lane ``l`` lies in bits ``16l+15:16l``, with I in the low
byte and Q in the high byte. Position ``p`` (14 bits) lies in word ``p >> 2``,
lane ``p & 3``. The 4,096 words are spread over the eight band macros by the
bank mapping below.

The transform works in place. Stage ``s`` (0 to 13) pairs positions ``p`` and
``p + D`` with ``D = 2^(13-s)`` and bit ``13-s`` of ``p`` clear. For stages 0
to 11 the two inputs of a butterfly lie in different words with the same
lane, so a pair of words (X, Y) gives four butterflies. For stages 12 and 13
they lie in one word (lanes 0 and 2, 1 and 3 in stage 12; lanes 0 and 1, 2
and 3 in stage 13).

Stage 0 reads the capture buffers: X from buffer 0 and Y from buffer 1, at
the same address. Its input values are the sample values of the table above,
unscaled. It writes the band memory.

Butterfly
~~~~~~~~~

For inputs ``a`` and ``b`` (complex, integer components) after block-floating
scaling, and twiddle ``W = c + j s``:

* ``a' = a + b`` (each component)
* ``d = a - b``
* ``b'.re = (d.re * c - d.im * s + 128) >>> 8``
* ``b'.im = (d.re * s + d.im * c + 128) >>> 8``

``>>>`` is an arithmetic right shift. The twiddle product is rounded to
nearest, half up, because plain truncation leaves a bias that adds up
coherently in the lowest bins. Both outputs are written as 8-bit signed
components. The scaling rule below keeps every output within -91 to +91, so
no output saturates or wraps.

The twiddle of the butterfly at position ``p`` in stage ``s`` is
``exp(-j 2 pi i 2^s / 16384)`` with ``i = p mod D``. Its angle, as a 14-bit
binary fraction of a turn, is ``phi = (-(i << s)) mod 16384``.

Block floating
~~~~~~~~~~~~~~

Each stage records whether any output component it writes has an absolute
value of 64 or more (flag ``ge64``) or of 32 or more (flag ``ge32``). The next
stage shifts every input component right on read by

* 2 bits if ``ge64`` was recorded,
* 1 bit if only ``ge32`` was recorded,
* 0 bits otherwise,

rounded to nearest, half up: ``x' = (x + 2^(n-1)) >>> n`` for a shift of
``n > 0``. After scaling, every component lies within -32 to +32, so the
butterfly outputs fit in 8 bits with margin (``|a'| <= 64`` and
``|b'| <= 91``). Stage 0 is not scaled. The block exponent of the snapshot is
the sum of the shifts of stages 1 to 13 (0 to 26, five bits). A band bin
therefore holds the transform divided by ``2^E``. The exponent is reported
with every peak of the snapshot.

After stage 13 the bins lie in bit-reversed order: position ``p`` holds
frequency bin ``bitrev14(p)``.

Twiddle CORDIC
~~~~~~~~~~~~~~

Each forward butterfly has its own pipelined rotation-mode CORDIC
(``acq_cordic``) after the radix-2 CORDIC processor of Bi and Dai (Datapath
Design and Full Custom Implementation of Radix-2 CORDIC Processor, section 2,
the conventional CORDIC iteration) and the pipelined structure of Raj and
Kumar (Design and implementation of an Adaptive Pipelined CORDIC Architecture
for Wireless Communication System on FPGA Platform, section 3, the proposed
architecture), with a fixed number of iterations. It maps a 14-bit angle
``phi`` (a fraction of a turn) to a 10-bit cosine and sine of amplitude 256:

* quadrant ``q = phi[13:12]``, residual ``r = phi[11:0]``;
* ``x0 = 622``, ``y0 = 0``, ``z0 = r << 2`` (units of 2^-16 turn), with x and
  y 13-bit signed and z 17-bit signed;
* for ``k = 0 .. 11``: ``d = +1`` if ``z >= 0`` else ``-1``;
  ``x' = x - d (y >>> k)``, ``y' = y + d (x >>> k)``,
  ``z' = z - d ATAN[k]``;
* ``ATAN[k] = round(atan(2^-k) / (2 pi) * 65536)``: 8192, 4836, 2555, 1297,
  651, 326, 163, 81, 41, 20, 10, 5;
* ``c0 = (x12 + 2) >>> 2``, ``s0 = (y12 + 2) >>> 2``;
* quadrant: q = 0 gives ``(c0, s0)``, 1 gives ``(-s0, c0)``, 2 gives
  ``(-c0, -s0)``, 3 gives ``(s0, -c0)``.

The result ``(c, s)`` stands for ``exp(+j 2 pi phi / 16384)`` at a scale of
256. ``x0 = 622`` is ``1024 / K`` for the 12-iteration gain ``K = 1.64676``.
The inverse pipeline has no CORDIC. Its twiddles are this unit's outputs,
read from constant tables (see Inverse twiddle tables below).

Bank mapping
~~~~~~~~~~~~

Every cycle of a stage at B = 2 reads one band word and writes one band word,
in different banks (at B = 4, two reads and two writes in four different
banks; at B = 1, one read or one write a cycle). The mapping of word address
``w`` (12 bits) to bank and row, the read order of each stage, and the proof
that reads and writes never meet in one bank in any of the 14 stages and their
hand-overs, are given in the bank-mapping section below, with the script that
enumerates every cycle of every stage for B = 1, 2 and 4.

Read data is registered at each macro, and the crossbar has one register
stage in each direction across the central channel. The pipeline from read
to write is drained between stages, because stage ``s + 1`` reads what stage
``s`` wrote and needs its block-floating flags. Each hand-over takes at most
20 cycles.

Search
------

Bin selection
~~~~~~~~~~~~~

Hypothesis ``h`` (0 to 293) stands for frequency slot ``k = h div 21 - 7``
(-7 to +6) and Doppler step ``d = h mod 21 - 10`` (-10 to +10, 500 Hz a
step). Its carrier lies at bin ``c = 1125 k + d`` (a slot spacing of
562.5 kHz). The inverse-FFT input element ``j`` (0 to 1,023) is frequency bin

``b(j) = (c + 2 m) mod 16384``, with ``m = j`` for ``j < 512`` and
``m = j - 1024`` otherwise,

so the 1,024 lines of 1 kHz lie symmetrically about the carrier. The bin is
read at position ``bitrev14(b(j))``. One band word is read each cycle.

Spectral multiply
~~~~~~~~~~~~~~~~~

The code memory holds 1,024 code bins, four a word, in the layout of the band
memory: element ``j`` lies in word ``j >> 2``, lane ``j & 3``. The host loads
the conjugate of the code spectrum, so the product is a plain complex
multiply:

``P(j).re = B.re C.re - B.im C.im``, ``P(j).im = B.re C.im + B.im C.re``

with ``B`` the band bin (components -91 to +90) and ``C`` the code element
(-128 to +127). ``|P|`` stays below 23,296, so ``P`` is exact in 16 bits.

Inverse pipeline
~~~~~~~~~~~~~~~~

A radix-2² single-path delay-feedback pipeline of five stage pairs computes
the 1,024-point inverse transform of each frame of ``P``, taken in natural
order ``j = 0 .. 1023``, with 16-bit I and Q throughout. Its result equals ten
radix-2 DIF stages on the frame in place. In stage ``t`` (0 to 9) the
distance is ``L/2`` with ``L = 2^(10-t)``; for each pair ``(a, b)``:

* ``a' = (a + b) >>> 1`` and ``e = (a - b) >>> 1`` (each component);
* for even ``t`` (the first stage of a pair): ``b' = e`` times ``+j`` when
  bit ``(8-t)`` of the position of ``b`` is set, else ``b' = e``
  (``+j`` maps ``(re, im)`` to ``(-im, re)``);
* for odd ``t``: ``b' = e``.

After each odd stage ``t < 9``, every element is multiplied by the twiddle of
its position. With ``L = 2^(11-t)`` the group size of the stage pair, and the
position's offset within its group written as ``n1 L/2 + n2 L/4 + n3``, the
twiddle is ``exp(+j 2 pi n3 (n1 + 2 n2) / L)``. Its cosine and sine are
those that ``acq_cordic`` gives for ``phi = n3 (n1 + 2 n2) (16384 / L)``, and
it is applied as ``re' = (re c - im s) >>> 8``, ``im' = (re s + im c) >>> 8``.
Magnitudes stay below 24,000, so no stage saturates. The output leaves in
bit-reversed order: the element ``p``-th out of a frame is code phase
``bitrev10(p)``.

The delay of 512 lies in the two-port 512x32 macro, that of 256 in the
two-port 256x32 macro, and that of 128 in the single-port 64x64 macro with two
samples a word, written on even and read on odd cycles. Delays 64 to 1 are
flops, in coarse-gated groups.

The pipeline streams frames without a gap within a search. After the last
hypothesis of a snapshot it runs one more frame with zero input and no
report (the drain frame), so that the last report leaves on time while the
next transform runs.

Inverse twiddle tables
~~~~~~~~~~~~~~~~~~~~~~

The twiddle multipliers after stages 1, 3, 5 and 7 read their cosine and sine
from constant tables. With ``G = 11 - t`` bits of position in the group, the
stage sets the angle ``n3 (n1 + 2 n2)`` as a G-bit fraction of a turn. Its
top two bits are the quadrant ``q`` and the lower ``G - 2`` bits the residual
``r``, which indexes the table:

.. list-table::
   :header-rows: 1

   * - stage ``t``
     - G
     - entries
     - largest angle, of 16,384
   * - 1
     - 10
     - 256
     - 12,240
   * - 3
     - 8
     - 64
     - 12,096
   * - 5
     - 6
     - 16
     - 11,520
   * - 7
     - 4
     - 4
     - 9,216

Entry ``r`` is 20 bits, ``{c0, s0}``, the quadrant-0 result of the CORDIC
above for ``z0 = r << (16 - G)``. A constant function in the multiplier builds
the table at elaboration. It repeats the CORDIC's integer iteration with the
same ``x0 = 622``, the same ``ATAN`` list, the same word widths and the same
rounding, so every entry equals the CORDIC's output bit for bit and no
generated file is needed.

The entry is folded as ``acq_cordic`` folds its result: q = 0 gives
``(c0, s0)``, 1 gives ``(-s0, c0)`` and 2 gives ``(-c0, -s0)``. The CORDIC
rounds a negated result from the complement, and ``(~x + 2) >>> 2`` equals
``-((x + 2) >>> 2)``, so negating the rounded entry gives the same bits.
Quadrant 3 never occurs, because ``n1 + 2 n2`` is at most 3 and ``n3`` at most
``L/4 - 1``, which keeps the angle below three quarters of a turn (12,288).
The fold has no arm for it.

The position count runs ``TWIDDLE_LEAD`` (2) cycles ahead of the data: one
cycle into the angle register, and one for the table read and fold into the
cosine and sine register. Release 1.0 computed the same twiddles with an
``acq_cordic`` in each multiplier, and its count led by nine cycles (the angle
register and the CORDIC's 8). The data path through the multiplier is
unchanged, so the pipeline's latency, the report latency of 6 cycles and every
output bit are those of release 1.0 and of the model.

Peak selection
~~~~~~~~~~~~~~

The magnitude of an output ``(re, im)`` is
``max(|re|, |im|) + (min(|re|, |im|) >> 1)``, 16 bits unsigned. The peak
unit keeps the six largest magnitudes of the frame with their code phases in
a list sorted by magnitude, inserting one output every cycle. A new output
goes behind every entry of equal magnitude, so ties go to the earlier output.
After the last output the best is the first entry, and the second-best is the
first later entry whose code phase lies more than two phases from the best,
the distance taken modulo 1,024 (``min(|a-b|, 1024-|a-b|) > 2``). At most
four other phases lie within two of the best, so the second-best is always in
the list.

Report timing
~~~~~~~~~~~~~

Each hypothesis gives exactly one report, in the order of ascending ``h``,
which leaves the east edge exactly 6 cycles after the last inverse-FFT output
of its frame. Within a search, reports leave exactly 1,024 cycles apart. The
first report of a snapshot leaves at a fixed number of cycles after the
snapshot's transform starts (see the interface document), because the search
controller next door matches reports to hypotheses by cycle count and the
port has no backpressure. The drain frame gives no report. An RTL assertion
checks the 6-cycle latency.

Snapshot sequencing
-------------------

* Capture of snapshot n+1 starts as soon as stage 0 of transform n has read
  the capture buffers (4,096 cycles at B = 2).
* Transform n+1 starts when the search of n has read its last band bins and
  capture n+1 is complete and was not aborted. An aborted capture starts
  again.
* The hypothesis list that the host has committed becomes active as a whole
  at the start of the next search. An empty list gives a search that
  finishes at once, with no frame and no report.
* At B = 2 the period is the larger of ``57,344 + 1,024 H`` and ``249,856``
  cycles, plus the hand-overs and a few cycles of start-up.

The bench's workload run measures 358,594 cycles a snapshot with 294
hypotheses, against the goal of 358,810 (run bench-01-reset). The transform
takes 57,527 cycles from start to done, and the first report leaves 59,616
cycles after the transform starts. The interface document tables these
events (Amur-ACQ interface, Report port).

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - used by
     - modes
   * - ``clk``, 8.138 ns
     - everything but the sample front end
     - func, mbist
   * - ``clk``, 40 ns
     - every flop, the sample front end too
     - shift, capture
   * - ``smp_clk``, 122.07 ns
     - sample register, packer, sample counter, FIFO write side
     - func, mbist

In test mode the sample domain is clocked by ``clk`` through the test clock
mux. Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, which ``test_mode`` bypasses (holds
inactive).

* ``rst_n`` resets the main domain. It aborts capture, transform and search,
  returns the registers to their defaults and marks the memory contents
  invalid. Its minimum length is 500 ns (four ``smp_clk`` periods), so that
  the reset request reaches the sample side of the FIFO.
* ``smp_rst_n`` resets the sample domain and the sample counter. It aborts a
  capture in progress, which is flagged and started again. A transform or a
  search in progress goes on. Its minimum length is 500 ns.
* A reset of either domain clears both sides of the FIFO through a reset
  request synchronized into the other domain.
* No port accepts a transfer while the logic behind it is in reset. A
  register request that is already high when ``rst_n`` ends is acknowledged
  without being performed, and ``STATUS.LOST`` records it.

Both clocks must run while either reset is low, because each reset reaches
the other domain through a synchronizer. The control unit holds every unit
clock gate open while the main reset is low and for seven cycles after its
synchronized release, so that every flop behind a coarse gate sees clock
edges while its reset is asserted. A simulator that starts with the reset
already low gives an asynchronous reset no edge, and a closed gate would then
leave those flops unreset (run bench-01-reset).

Crossings: the FIFO's Gray pointers and the cross-reset requests (two-flop
synchronizers); the FIFO words (qualified by the pointers); the register
request (synchronized) with its address and data (qualified); the
acknowledge and read data back to the host; ``mbist_en`` (synchronized).
Each is bounded by ``set_max_delay`` of 8 ns.

Search-phase clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the register groups that hold still for a frame or longer
in the search phase have clock gates of their own. In release 1.1, 4,522 of
the 12,534 flops clocked at the full rate in the workload's search window
changed their output less than once in 1,024 cycles (run power-01), and the
clock into them was most of the sequential power. Every new gate is an
``acq_clock_gate`` written into the RTL, with ``scan_en`` as its test enable.
Each one is clocked by its shift group's root clock (``free_clk`` in the
units), beside the unit gates, and its enable is the unit gate's enable ANDed
with its own term, so that it heads a branch of its own in the group's tree
(finding R2-5). ``gate_hold`` (the control unit's reset hold) is ORed into
every term, so that the new gates stay open through reset as the unit gates
do.

A gated register keeps its value while its gate is closed, as a register
with a load enable would. Each term covers every cycle in which a register
under it can change. Strobes, valids, write enables, counters and the
registers that go idle on the edge after their condition stay on the unit
clock (findings R2-2 and R2-4). A few data registers now hold another value
than in release 1.1 between uses, where their valid is low. Every output bit
of the chip is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - gate
     - group
     - own term
     - flops
   * - ``u_fft.u_datapath_gate``
     - 1
     - ``running``, ``write_active``, ``wq_valid``, ``load_valid``,
       ``group_valid`` or a butterfly stage valid
     - 2,078
   * - ``u_fft.u_east_datapath_gate``
     - 2
     - the same, for bank 7's write data
     - 64
   * - ``u_collar_gate`` in each of the 14 BIST collars
     - the unit's
     - a bus, check, compare or fail register of the collar changes
     - 24
   * - ``u_collar_read_gate`` of inverse stages 0, 1 and 2
     - 0, 2, 2
     - a BIST read was issued in the last cycle
     - 64
   * - ``u_capture.buffer0.u_read_gate``, ``buffer1.u_read_gate``
     - 0
     - a read of the buffer was issued in the last cycle
     - 128
   * - ``u_capture.u_stamp_gate``
     - 0
     - a capture pops word 0 or word 1,023
     - 56
   * - ``u_specmul.u_tag_gate``
     - 0
     - ``frame_start``
     - 47
   * - ``u_ifft.u_tag_gate``
     - 0
     - a frame enters, or the last input position of a frame
     - 141
   * - ``u_ctrl.u_next_hyp.u_search_gate``
     - 0
     - ``load || take || settle_count != 0`` (R2-1)
     - 651
   * - ``u_ctrl.u_frame_gate``
     - 0
     - a frame or capture or transform event, an abort or the abort hold
     - 158
   * - ``u_regs.u_list_gate``
     - 0
     - a host transfer is taken
     - 700
   * - ``u_regs.u_report_gate``
     - 0
     - ``report_valid``
     - 37
   * - ``u_regs.u_read_gate``
     - 2
     - a host transfer is taken
     - 32
   * - ``u_mbist.u_sequencer_gate``
     - 3
     - ``state != IDLE`` or a start
     - 55
   * - ``u_peak.u_tag_gate``
     - 3
     - the last output of a frame
     - 47
   * - ``u_peak.u_pipeline_gate``
     - 3
     - a valid of the peak pipeline
     - 160
   * - ``u_peak.u_list_gate``
     - 3
     - an insert into or clear of the peak list
     - 162
   * - ``u_peak.u_report_gate``
     - 3
     - a report is loaded
     - 98

The forward datapath gate stops the butterflies, CORDICs, write data and
addresses, pair and result registers of the transform, while its band read
path, which the search uses, stays on the unit clock with the stage control,
the write valids and the write enables. The last word of stage 13 reaches
``din_q`` one edge after ``running`` falls, with only ``wq_valid`` high,
which is why the valids are in the term. The peak unit's pipeline and list
gates follow the inverse pipeline's output valid and stay open for most of a
search; they stop only between searches.

In shift every gate is open, and the enable pin of every gate whose test
enable traces back to ``scan_en`` is false-pathed (finding R2-3, with the
reason of LM-2). The enable's setup at a gate's latch is timed at slow with
OCV like any other path; the gate's clock pin lies about a subtree ahead of
its registers.

Modes and test
--------------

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
     - free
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
     - free
     - 8.138 ns

In func and mbist the constraints set no value on ``mbist_en`` or behind its
synchronizer: the pin keeps its bound of 8 ns as an asynchronous input, and
the paths that the synchronizer launches into the BIST controller (its
state, counters, bus, flags, map and sequencer gate enable) are timed in both
modes, with the test's entry and exit. The two modes' constraints are the
same; mbist stays a mode of its own, since the requirements name it.

Scan
~~~~

Every one of the 13,017 flops is a scan flop (``sg13g2_sdfrbpq_1``, or
``sg13g2_sdfrbpq_2`` where timing repair upsized one). The
layout flow puts the scan flops in after the floorplan, stitches eight chains
by location after a first global placement, and then places the design
again. The stitch, the chain file and the shift testbench are described in
the scan note (Amur-ACQ scan).

Staggered shift
~~~~~~~~~~~~~~~

The flops form four shift-clock groups. The root of group ``g`` is a clock
mux that selects ``clk`` delayed by ``g`` steps of twelve
``sg13g2_dlygate4sd3_1`` while ``scan_en`` is high, and ``clk`` itself
otherwise. A step is about 3.2 ns at the fast corner and 7.4 ns at the slow
corner, so group 3 runs 9.6 to 22.2 ns behind group 0 in the 40 ns shift
cycle (run signoff-09). Unit clock gates hang on group roots, chosen so
that the groups hold equal shares of the flops within 10% and each lies in
one region of the floorplan. The split follows where placement puts each
unit's flops:

.. list-table::
   :header-rows: 1

   * - group
     - units
     - region
     - flops
   * - 0
     - capture with its sample domain, registers, control, spectral
       multiply, inverse input and stage 0, synchronizers
     - north channel
     - 3,354
   * - 1
     - forward transform but bank 7
     - central channel, west and middle
     - 3,304
   * - 2
     - inverse stages 1 to 3 with the delay 256 and 128 macros and the
       64-deep flop delay line; forward bank 7; registers on the host and
       BIST pins
     - south-east, central channel east
     - 3,203
   * - 3
     - inverse stages 4 to 9, peak selection, BIST controller
     - south middle, central channel middle and east
     - 3,156

Each gate inside a unit (Search-phase clock gates) hangs on the root of its
unit's group, so its flops are counted with the unit. The largest group is
6.3% above the smallest. Output-pin registers sit in groups 2 and 3, after
the mean arrival at which the tester strobes in shift.
The inverse pipeline holds nearly half of all flops, so its stages hang on
three unit gates with one enable (input and stage 0, stages 1 to 3, stages 4
to 9). The forward transform hangs on two gates with one enable, the second
clocking the registers of bank 7 at the east end of the south band row. The
bank's macro stays on the first gate, whose tree is deep enough near the
macro to clock it ahead of its read registers. The BIST controller
has an always-open gate of its own.

Release 1.1 took the CORDICs out of groups 2 and 3, which left the groups at
3,407, 3,531, 2,974 and 3,098 flops, 18.7% apart. No move of whole units
brings them within 10% while the forward transform (3,531 flops) is a group
of its own, because the other three groups then share 9,479 flops and the
smallest holds at most 3,159. Bank 7 and the BIST controller were therefore
moved as above.

Chain 0 holds 1,628 flops and chains 1 to 7 hold 1,627 (13,017 in all).
Each chain takes an eighth of every group, starts in group 0 and ends in
group 3. It passes from one group to the next through a lockup latch
(``sg13g2_dllrq_1``) clocked by the launching group, which makes 24 latches
in all. A latch adds no shift cycle, so a chain's length in cycles is its
number of flops. No chain returns from group 3 to group 0, where the capture
would come three steps early.

Step size
^^^^^^^^^

The step is sized from the delays of the routed design. With nine cells a
step, the mean offsets between neighbouring groups were 2.28 to 2.39 ns at
the fast corner and 5.21 to 5.51 ns at the slow corner, so a cell with its
wire takes 0.25 to 0.27 ns at fast and 0.58 to 0.61 ns at slow. The worst
pair of flops in neighbouring groups, with the late derate on the earlier
group's tree and the early derate on the later one's, came 0.48 to 0.51 ns
below the mean offset at fast (1.77 to 1.88 ns against the 2 ns required).

Each added cell lies only in the later group's path and counts at its early
delay, about 0.24 ns at fast. The group trees are rebuilt with every layout,
and the flow holds them within 0.15 ns of each other, which can take up to
0.3 ns from a pair. Eleven cells would give a worst pair of about 2.24 to
2.35 ns at fast, which such a rebuild can bring back to 2.0 ns. Twelve cells
give 2.47 to 2.59 ns, which leaves 0.47 ns over the requirement, and about
5.6 to 5.9 ns at slow. The design uses twelve. The measured figures of the final
layout are in the scan note (Amur-ACQ scan, Shift timing).

Scan enable window
^^^^^^^^^^^^^^^^^^

The roots switch between ``clk`` and the delayed clocks when ``scan_en``
moves, and they must not switch while a delayed clock is high. Going from
capture to shift, group 3 would get one rising edge more than the other
groups; going from shift to capture, its last pulse would be cut.

A stopped low period of ``clk`` begins where the rising edge that would
follow the last pulse is left out, one shift period (40 ns) after that
pulse's rising edge. With twelve cells the delayed clock of group 3 falls up
to 45.4 ns after the last rising edge at slow with the late derate, so 5.4 ns
into the stopped period, and ``scan_en`` reaches the earliest root mux
5.9 ns after it leaves its pin, so it may move from the start of the stopped
period. ``scan_en`` reaches the last scan flop or clock gate enable 11.3 ns
after its pin at slow, and must be settled there before the next pulse
reaches the flops, the earliest of them 3.3 ns after the ``clk`` edge (run
signoff-09).

The tester changes ``scan_en`` only while ``clk`` is stopped low, at least
5 ns after the stopped period begins and at least 10 ns before the next
rising edge of ``clk``. With one pulse left out the window is 25 ns wide.

Falling edges
^^^^^^^^^^^^^

The requirement counts every edge: a group's tree and the clock pins of its
flops switch on the falling edge as on the rising one, so every rising and
falling edge of one group must lie at least 2 ns from every edge of the
other groups at both corners. Twelve cells a step meet this at the fast
corner (closest rise to fall 9.783 ns) and for the rising edges at both
corners, but not at the slow corner. There group 3's rising edges arrive
while group 0's falling edges do: for the worst pair with OCV the two
windows overlap by 0.848 ns, and the group means are 2.075 ns apart
(run signoff-09). The miss is listed in ``signoff/pending``.

No whole number of cells a step meets the requirement at slow without
failing the rising spacing at fast. At slow the 5% derate widens a group's
window in proportion to its delay (2.9 ns for group 3), and each cell
stretches the high phase by about 0.03 ns, so the falling windows drift
later than the rising ones. Trial layouts with 14 cells a step, and with
17, 10 and 16 or 17, 10 and 15 cells, came to 0.70, 1.48 and 1.62 ns at
slow for the worst pair, the last two with the fast rising step from group
1 to group 2 down to 2.04 and 2.06 ns (run stagger-02).

Shift constraints
~~~~~~~~~~~~~~~~~

In shift some paths exist in the netlist but never switch (Amur-ACQ design
review, finding LM-2). The shift constraints handle them as follows:

.. list-table::
   :header-rows: 1

   * - pins
     - exception
     - reason
   * - functional enables of every clock gate whose test enable traces back
       to ``scan_en``: the unit gates, the gates inside the units and the
       inverse pipeline's flop delay-line gates
     - false path
     - The gates' test enable is on ``scan_en``, which holds them open
       through shift whatever the functional enable does.
   * - functional D pins of every scan flop
     - false path
     - While ``scan_en`` is high every scan flop takes its scan input. The
       kit's scan flop times D against the clock whatever its scan enable,
       and between groups these paths cross the stagger's offsets of up to
       21.6 ns. The scan input (SCD) keeps its setup and hold checks.
   * - SRAM macro pins
     - none
     - The gate in each SRAM wrapper takes ``!scan_en`` as its enable, so
       case analysis stops every macro clock in shift and the timer checks
       no macro pin.

Memory BIST
~~~~~~~~~~~

March C- runs on all 14 macros in parallel through their BIST ports at the
mission clock, first through port A of every macro, then through port B of
the two-port macros. ``mbist_en`` is synchronized into ``clk``. Its rise
aborts the engine, clears ``STATUS.MBIST_DONE``, ``MBIST_FAIL``,
``BAND_VALID`` and ``CODE_VALID``, and marks every memory's contents invalid.
Each collar then forces the functional memory enables low, raises the BIST
enable two cycles later, and keeps the functional enables low for two cycles
after the BIST enable falls, because the macros allow no access in the cycle
before or after that change. Addresses beyond a macro's depth are skipped by
its collar.

The test takes 10,255 cycles from the rise of ``mbist_en`` (two passes of
5,120 accesses) and ends with ``mbist_done``, ``mbist_fail`` and the
failing-macro map in ``MBIST_MAP``. The memories are marked invalid again at
the end, since March C- leaves them at zero. ``mbist_done`` and
``mbist_fail`` hold while ``mbist_en`` stays high. The fall of ``mbist_en``
releases the engine, and a fall more than three cycles before ``mbist_done``
stops the test without it. A rise of ``test_mode`` stops the test in the
same way. Only the idle state starts a test, and a stopped test takes up to
nine cycles to return to it (three in EXIT, six in SETTLE). A rise of the
synchronized ``mbist_en`` in that time is kept until idle takes it, and a
stop clears it, so a new test starts however short the low time of
``mbist_en``. A stop in EXIT or SETTLE is kept too, so that a test cut short
there never gives ``mbist_done``. Reports stay suppressed for 4,095 cycles
after the engine is released, so that no frame left in the inverse pipeline
gives a report.

Sizing
------

For release 1.0 the whole design was synthesized flat at the slow corner for
each accepted B, with registers kept (run synth-01-sizing). Logic cells
exclude buffers and ties. The period is the search of 294 hypotheses plus the
transform from start to done.

.. list-table::
   :header-rows: 1

   * - B
     - logic cells
     - registers
     - snapshot period, cycles
   * - 1
     - 57,189
     - 13,667
     - 301,056 + 114,899 = 415,955
   * - 2
     - 61,663
     - 14,205
     - 301,056 + 57,527 = 358,583 (358,594 measured)
   * - 4
     - 72,487
     - 15,329
     - 301,056 + 28,841 = 329,897

The plan aimed at about 33,000 cells. B = 1 comes nearest, but its period
misses the 2.92 ms goal (358,810 cycles). B = 2 is the smallest count that
meets it, so ``FFT_BUTTERFLIES`` is 2. At every B the design is far above
33,000, because the inverse pipeline alone holds about 32,300 cells, most of
them in its four twiddle multipliers with their CORDICs and its 4,064 delay
flops. The planned size was therefore corrected to about 62,000 logic cells.
Nothing was padded or cut.

Release 1.1 replaces the inverse pipeline's four CORDICs with tables (see
Inverse twiddle tables). Synthesized in the same way at B = 2 (run
synth-02-tables), release 1.0 as built (commit 2ac1d02) and release 1.1
compare as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, 1.0
     - registers, 1.0
     - logic cells, 1.1
     - registers, 1.1
   * - capture
     - 2,685
     - 941
     - 2,684
     - 941
   * - forward transform
     - 15,994
     - 3,531
     - 15,915
     - 3,531
   * - spectral multiply
     - 2,083
     - 427
     - 2,069
     - 427
   * - inverse pipeline
     - 32,326
     - 7,143
     - 23,711
     - 5,943
   * - peak selection
     - 1,896
     - 473
     - 1,920
     - 473
   * - control
     - 3,523
     - 846
     - 3,430
     - 846
   * - registers
     - 2,882
     - 784
     - 2,887
     - 784
   * - BIST controller
     - 315
     - 57
     - 324
     - 57
   * - top level
     - 33
     - 8
     - 36
     - 8
   * - total
     - 61,737
     - 14,210
     - 52,976
     - 13,010

Only the inverse pipeline changes beyond synthesis noise. A twiddle
multiplier falls from about 505 flops to 208 at stage 1 and from 499 to 196 at
stage 7. The plan expected about 9,900 fewer cells and 1,250 fewer flops,
counting the CORDIC's 313 flops four times. The measured saving is 8,761
cells and 1,200 flops. The 1,100 or so cells short of the plan are the
tables' and folds' own logic, and the 50 flops are the new 20-bit cosine and
sine registers less the narrower angle registers. The planned size is
corrected to about 53,000 logic cells for release 1.1.

Floorplan
---------

This section gives the floorplan of releases 1.0 to 1.4. Release 2.0 keeps
the macro orientations, the row cuts around the macros, the pin layers, the
power grid's structure and the spare groups' cells. It changes the outline,
the macro rows, the units in each channel, the pin places, the supply taps
and the spare grid (Release 2.0 compact outline).

Outline
~~~~~~~

The floorplan generator sizes the outline from the synthesized netlist. It
adds the growth of every flop into a scan flop and an allowance for the clock
tree and the repairs, and takes the core at 52% utilization (standard cells
and macros over the core). The die is a 2:1 rectangle with its long side west
to east.

The allowance is 10%. Release 1.0 was sized with 15%, and its final cell area
came to 1,537,093 um² over 1,403,783 um² synthesized with scan, 9.5% more.
The outline of release 1.1:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cell area
     - 1.0450 mm² (13,010 flops)
   * - scan allowance, every flop to ``sg13g2_sdfrbpq_1``
     - 0.1888 mm²
   * - planned cell area, 10% for the tree and repairs
     - (1.0450 + 0.1888) x 1.10 = 1.3572 mm²
   * - macros
     - 1.8916 mm²
   * - target core at 52%
     - (1.8916 + 1.3572) / 0.52 = 6.248 mm²
   * - core
     - 3,518.88 by 1,761.48 um = 6.198 mm² (466 rows), 52.41% planned
   * - die
     - 3,538.08 by 1,769.04 um = 6.259 mm², exactly 2:1
   * - core margins
     - 9.6 um in x, 3.78 um in y

The die is exactly 2:1 only where its height in whole rows, doubled, gives a
whole number of sites, and the generator takes the outline of this kind whose
core comes nearest the target. At release 1.1 that core lies 0.8% under the
target, and the next larger one (470 rows, 6.305 mm²) lies 0.9% over it. The
die area of 6,259,005 um² is within the goal of 6,805,400 um².

Macros
~~~~~~

The kit SRAMs have all their signal pins on Metal2 along one long edge, at
the bottom in R0. They are placed in rows with their pins facing logic
channels, R0 above a channel and MX below it:

.. list-table::
   :header-rows: 1

   * - row, north to south
     - macros, west to east
   * - north row, R0
     - capture 0, capture 1, code, delay 512
   * - north channel
     - capture, registers, control, spectral multiply, inverse input
   * - band row A, R0
     - band 0 to 3
   * - central channel
     - forward transform (west and middle), inverse stages 6 to 9 and peak
       selection (east)
   * - band row B, MX
     - band 4 to 7
   * - south channel
     - inverse stages 1 to 3 (east), 4 and 5 (middle)
   * - south row, MX
     - delay 256, delay 128

The free height is the core height less the north row (219.77 um), the south
row (136.97 um) and two band rows (191.34 um each), which leaves
1,761.48 - 219.77 - 136.97 - 2 x 191.34 = 1,022.06 um. It is split 27%, 46%
and 27% into the north channel (276.0 um), the central channel (470.1 um) and
the south channel (276.0 um).

Each band row spans the core, flush with its west and east edges, with three
inner gaps of (3,518.88 - 4 x 784.48) / 3 = 126.99 um. The north row's tops
are flush with the north edge and capture 0 is flush west. A 339.96 um gap
between capture 1 and code, at the centre of the edge, brings the register
port and ``clk`` down to the north channel. The south row lies on the south
edge at the east end, with delay 128 flush east and delay 256 20 um west of
it. Each macro is moved by less than one 0.48 um track so that most of its
Metal2 pins fall on tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner, um
   * - capture 0
     - R0
     - 9.620, 1,573.920
   * - capture 1
     - R0
     - 814.580, 1,573.920
   * - code
     - R0
     - 1,939.220, 1,646.480
   * - delay 512
     - R0
     - 2,743.730, 1,545.490
   * - band 0, 1, 2, 3
     - R0
     - x = 9.620, 921.140, 1,832.660, 2,743.700 at y = 1,078.195
   * - band 4, 5, 6, 7
     - MX
     - x = 9.620, 921.140, 1,832.660, 2,743.700 at y = 416.705
   * - delay 256
     - MX
     - 2,020.825, 3.780
   * - delay 128
     - MX
     - 2,743.700, 3.780

Standard-cell rows are removed within 24 um of each macro's ends and within
5 um of its pin and back edges. Rows therefore start 5 um from the pins, and
a read register can sit that close to its macro.

Pins
~~~~

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges. Each group of pins lies beside the logic that uses it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span, um
   * - west
     - Metal3
     - ``smp_clk``, ``smp_rst_n``, ``smp_i``, ``smp_q``
     - y = 1,274.53 to 1,540.49, beside the north channel
   * - east
     - Metal3
     - ``rpt_*``
     - y = 145.75 to 411.70, beside the south channel
   * - north
     - Metal4
     - ``rst_n``, ``reg_*``
     - x = 1,599.06 to 1,939.22, the register gap
   * - north
     - Metal4
     - ``clk``
     - x = 1,769.04, the centre of the edge
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - x = 1,065.26 to 1,769.04, 30% to 50% of the core width

Spare cells
~~~~~~~~~~~

Release 1.3 carries spare gates over the standard-cell area, so that a
functional fix after tape-out can be wired in the metal and via layers
alone. The grid below is that of release 1.3's outline. Release 2.0 places
the same groups by the same rules on its own rows. The RTL does not change:
the floorplan stage adds the spares as fixed instances before any logic is
placed, and every later stage keeps them as placed.

Each group holds the cells that this design's likely fixes need:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - reason
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's scan flop with asynchronous reset, so that an added
       register keeps the reset style and can join a chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - a changed condition or enable, as in the control and BIST state
       machines
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path of a register
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR term in one cell, as next-state logic is built
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity or compare bit
   * - ``sg13g2_buf_4``
     - 1
     - a fix's longer wire, or a split load
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair inside a fix, as the flow repairs hold
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair, since a metal-only fix can add no diode (R3-5);
       left unconnected
   * - ``sg13g2_tielo``
     - 4
     - ties for the 31 inputs, at most 8 loads each (8, 8, 7, 8)

A group takes 292.1 um² in two rows of 37.4 and 39.8 um. Instances are
named ``spare_<group>_<cell>``, such as ``spare_g17_nand2_1``, with groups
``g00`` to ``g62`` numbered from south-west to north-east, so that every
script can skip the spares by one pattern. Every data, scan and reset input
is tied low and every output is left open. Each output is then a known
constant, and the flops are held in reset.

The grid is derived from the standard-cell rows as cut around the macros.
Every row's centre line is sampled every 8 um, and a group, centred on the
boundary between its two rows, covers the points within 290 um (Manhattan),
10 um under the 300 um reach that the layout must meet. A channel is a run of
rows that spans the core. It gets as few lines of groups as keep the pitch
along a line at 300 um or more, since a point at the channel's edge lies
half a line's share of the channel away. The north and south channels
(260.8 um of rows) get one line each, at a pitch of at most
2 x (290 - 130.4) = 319 um, and the central channel (453.6 um) two lines at
most 2 x (290 - 113.4) = 353 um. Each line has a group on the centre of every
band gap beside its channel, so that the gap's rows are reached from both
sides, and the stretches between are split evenly. Three groups are placed
where fixes are likeliest: in the register port's gap at the north edge, in
the rows by the test pins at the south edge and by the report port on the
east edge (R3-3). A greedy cover then adds groups where rows are still out of
reach, one at a time where each reaches the most, under the capture and code
macros, in the south-west rows beside the south macro row and east of the
short macros.

.. list-table::
   :header-rows: 1

   * - groups
     - count
   * - north channel line (y = 1,409.94 um)
     - 13
   * - central channel lines (y = 729.54 and 956.34 um)
     - 11 + 11
   * - south channel line (y = 275.94 um)
     - 13
   * - register port, test pins, report port
     - 3
   * - greedy cover of the remaining rows
     - 12
   * - total
     - 63 groups, 1,260 cells, 18,403 um²

The sampled row points lie at most 289.9 um from a group centre. The
spare check measures the largest distance from a placed standard cell to
the nearest group centre on the final layout: 289.4 um in the run of record
of release 1.3 (signoff-07).

Scan replacement and chain stitching skip the spares by name, so their test
enables stay on the ties and they stay off the chains. The chain checks
count the design's scan flops apart from the spares and give the spares as a
figure of their own (R3-1). A fix that uses a spare flop stitches it into a
chain or lists the loss of coverage.

No register may be left unclocked in any mode, and a spare flop on a group
root would arrive a gate and a subtree ahead of its group, outside the
0.15 ns spread at the fast corner (R3-2). After the first placement, the one
that orders the chains, each group's flops are joined to the output of the
unit clock gate that clocks the nearest register. The tree builder then puts
them on a leaf net of that gate's subtree, and they arrive with its
registers. The balance stage may buffer the spares' clock pins as it does
any leaf.

The spares are kept as placed through every stage. They are fixed, so the
placer, the legalizer and the filler go around them. The gates and ties and
the tie nets carry dont-touch, so that no repair resizes, removes or buffers
them. The flops carry none, because the tree builder stops on a dont-touch
sink, and they have no timing path to repair (constant inputs, open output).
The spare check on the final layout confirms each group whole, each spare at
its floorplan place and fixed, its cell unchanged, its inputs on its group's
ties, its outputs open and each flop's clock on a leaf of its gate.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal4
     - one strap under each TopMetal1 strap
     - 2 um
     - 50 um
   * - Metal5, core
     - straps west to east, centred between rails
     - 2.4 um
     - 18.9 um (five rows)
   * - Metal5, over each SRAM
     - straps joined to the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!``
     - 2 um
     - 20 um
   * - TopMetal1
     - straps north to south, die edge to die edge, VDD and VSS alternating
     - 20 um
     - 50 um
   * - TopMetal2
     - none
     -
     -

The TopMetal1 straps are the block's supply pins. There are 70 of them,
centred at x = 34.04 + 50 n um, with ``VSS`` for even ``n`` and ``VDD`` for
odd ``n``. The Metal5 straps run parallel to the rails, so the grid generator
found no path from the rails to TopMetal1 until a Metal4 strap was put under
each TopMetal1 strap. The rail vias are limited to four columns to keep
Metal2 and Metal3 open for signals. TopMetal2 belongs to the chip and carries
nothing of the block.

The chip feeds each rail through six TopMetal2 taps, three over the north
edge and three over the south edge, 5 um inside the die. Each tap lands on
the TopMetal1 strap of its net nearest to 1/6, 1/2 and 5/6 of the die width.
The points are listed in ``[power]`` of the sign-off configuration and are
the sources of every drop analysis. The straps and taps here are those of
releases 1.1 to 1.4. Release 2.0 has 64 straps and taps of its own (Release
2.0 compact outline, Supply taps).

.. list-table::
   :header-rows: 1

   * - rail
     - x, um
     - y, um
   * - ``VDD``
     - 584.04, 1,784.04, 2,984.04
     - 5.00 and 1,764.04
   * - ``VSS``
     - 634.04, 1,734.04, 2,934.04
     - 5.00 and 1,764.04

At release 1.0, a static drop estimate on the placed design, before the clock
tree, with the six taps and a uniform activity of 0.2 scaled to 92 mA, gave a
median of 6.3 mV and a 99th percentile of 11.9 mV against the 19.2 mV budget
below. This is an estimate and not a sign-off figure. On the routed layout
of release 1.1 the sign-off command measured 6.7 mV (0.56%) on ``VDD`` and
6.8 mV (0.57%) on ``VSS`` (run signoff-03).

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the macro clock to output is 6.42 ns for the 512x64 and
6.6 ns for the two-port 512x32, up to 6.96 ns with the 5% derate. The period
of 8.138 ns, less 0.25 ns of setup uncertainty, about 0.35 ns of scan-flop
setup and 6.96 ns, leaves 0.58 ns, and the derate on the clock paths takes
that down to about 0.4 ns for the wire and the skew on the two-port macros.
The macro clock pins are therefore taken about 0.5 ns ahead of the registers
around them. This gives the read path its margin and also covers most of the
macros' input hold (up to 1.2 ns at the slow corner and 0.64 ns at the fast
corner), which delay cells alone would need about 4,000 cells to repair. Read
data is registered right at the macro, with no logic before the register.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers once the
tree is built.

* The report outputs have an output delay of 3.7 ns on ``clk``, so a report
  bit must leave its register and reach the east edge within
  8.138 - 0.25 - 3.7 = 4.19 ns. The report registers lie at the east edge.
* The sample inputs have an input delay of 50 ns on ``smp_clk``, which leaves
  about 72 ns of the 122.07 ns period.
* Both budgets hold in func and mbist. In shift and capture the tester drives
  and strobes every pin with 16 ns on the 40 ns ``clk``.

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with
20 fF.

Crossings
~~~~~~~~~

Every crossing and asynchronous input is bounded by ``set_max_delay`` of
8 ns without clock latency, and its hold check is dropped. The bound is just
under one ``clk`` period, so every bit of a crossing arrives within the cycle
in which its synchronizer could first see it. A qualified bus (a FIFO word,
the register address and data) is therefore settled before its synchronized
qualifier lets it be read.

IR drop
~~~~~~~

The static drop of each rail is held to 2% of 1.2 V at 1.25 times the power
of the search phase. Static drop is linear in the load current, so the limit
reads 2% / 1.25 = 1.6% (19.2 mV) at the search phase's own power. In shift,
with every scan flop toggling at 50% on the 25 MHz clock, the drop of each
rail is held to 2% (24 mV) by the project's own check.

RTL freeze
----------

The RTL was frozen for release 1.0 at the commit that moved the pin
registers to group 2. The outline that 52% utilization yielded at freeze was
a die of 3,689.28 by 1,844.64 um (6,805,393 um²) around a core of 3,670.08 by
1,837.08 um (6,742,231 um²). A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in runs/.

Release 1.1 makes two changes after freeze, to recover area and power: the
inverse twiddle tables, and the shift-group split that they made necessary
(Amur-ACQ design review, Release 1.1 review). Run synth-02-tables records
their synthesis. The 1.1 outline is a die of 3,538.08 by 1,769.04 um
(6,259,005 um²) around a core of 3,518.88 by 1,761.48 um (6,198,437 um²).

Release 1.2 adds the search-phase clock gates after freeze, to recover clock
power: the power report of release 1.1's run of record (signoff-03) gave
154.0 mW in the search window, and run power-01 found 4,522 flops clocked
there that hold still (Amur-ACQ design review, Release 1.2 review). Run
synth-03-gates records their synthesis. The outline of release 1.1 is kept.

Release 1.4 adds a functional change after tape-out as a metal-only fix on
the release 1.3 database (Release 1.4 fix, below). At release 1.4 the
project's RTL stayed that of release 1.3, so that its database rebuilt
exactly, and the change was a patch applied to a copy of the sources. From
release 2.0 the change is part of the RTL and the benches.

Release 2.0 changes no RTL beyond that. Its outline is a die of 3,223.20 by
1,610.28 um (5,190,254 um²) around a core of 3,204.00 by 1,602.72 um
(5,135,115 um²), derived in Release 2.0 compact outline.

Release 1.4 fix
---------------

In release 1.3 a ``CTRL`` write with ``RUN`` = 1 starts a capture and a search
whatever the code memory holds. After power-up the code macro holds whatever
it came up with, and after a memory BIST the March C- background. In both
cases ``CODE_VALID`` is low, but the search correlates the band against a
code spectrum that is not the host's and reports peaks that look valid. A
BIST does not clear ``RUN`` either, so the engine starts a new capture as
soon as ``mbist_en`` falls.

From release 1.4 a ``CTRL`` write with ``RUN`` = 1 while ``CODE_VALID`` is low
is acknowledged and not performed, and sets the sticky ``STATUS`` bit 11,
``RUN_REFUSED``, which clears by writing 1 to it and on ``rst_n``. A write
with ``RUN`` = 0 is always performed. The BIST's ``memories_invalid`` pulse,
which already clears ``CODE_VALID`` at the start and the end of a test, clears
``RUN`` too. The interface gives the outcomes of each case.

RTL
~~~

The change lies in the register unit alone. Release 1.4 carried it as a
patch (``eco/run_refused.patch`` at commit 4db7963) applied to a copy of the
sources. From release 2.0 it is part of ``rtl/acq_regs.sv``:

* ``run`` takes ``reg_wdata[0] && code_valid`` under the ``CTRL`` write and
  clears on ``memories_invalid``, which wins over a write in the same cycle.
* The flag ``run_refused`` is set by a ``CTRL`` write with bit 0 set while
  ``code_valid`` is low, and cleared by a ``STATUS`` write with bit 11 set.
  It changes only in a host access, and every access has ``take`` high, so
  it is clocked by ``list_clk`` (the list gate, shift group 0) as the
  hypothesis and code words are.
* ``status`` bit 11 reads the flag.

Two edge cases follow from ``memories_invalid`` winning. A ``CTRL`` write
in the cycle of a ``memories_invalid`` pulse is dropped without setting
``RUN_REFUSED``, since ``CODE_VALID`` is still high in that cycle. A
``CODE_HI`` write during a BIST sets ``CODE_VALID``, so a ``RUN`` written
after it during the test is performed and then cleared by the pulse at the
test's end. A host that loads the code after the BIST meets neither.

The top-level testbench, the internal bench and the four-state and
report-latency benches load a code word before they set ``RUN``, and they
test the refusal (Own checks, Release 1.4 bench changes). At release 1.4
these changes were in the same patch. From release 2.0 they are part of the
benches, with the register unit's own bench, so that the project's benches
equal the locked ones of release 1.4. At release 1.4 ``make eco-synth``
synthesized the patched copy with the frozen synthesis script, and that
netlist was the reference of the fix's equivalence check.

The subsections below describe the metal-only fix of release 1.4 on the
release 1.3 database. Release 2.0 synthesizes and lays out the change with
the rest of the RTL and takes no spare for it. The fix's scripts stay at the
release 1.4 commit.

Gates
~~~~~

The fix is planned on the final netlist of release 1.3 by ``eco/plan.py``,
which finds every gate and net that it taps by function: it evaluates the
cells' Liberty functions on random vectors from the cone's registers and
ports, with the handshake and address biased towards ``CTRL`` and ``STATUS``
accesses, and compares them with the RTL's terms. Names of the 1.3 build are
given below only as found.

.. list-table::
   :header-rows: 1

   * - tap
     - found as
     - in the 1.3 build
   * - ``RUN``'s next state
     - the gate whose complement, through one inverter, is the D input of
       ``u_regs.run``, checked to be ``ctrl_write ? reg_wdata[0] : run``
     - a22oi ``_077572_`` and inverter ``_077573_``
   * - write data pin
     - the input of that gate equal to ``reg_wdata[0]``
     - pin B1, net ``net14290``
   * - ``CTRL`` write select, complement
     - an input of that gate equal to ``!ctrl_write``
     - ``_034395_``
   * - ``STATUS`` write select
     - a net in the cone of ``code_refused`` equal to ``write && addr == 2``
     - ``_033141_``
   * - ``STATUS`` read select
     - the net beside ``code_refused`` in ``reg_rdata[10]``'s read term,
       equal to ``addr == 2`` under the read enable
     - ``net16352``
   * - read term of ``reg_rdata[11]``
     - the NAND input in the cone of ``reg_rdata[11]`` whose AND with the new
       term gives the new next state
     - nand4 ``_082969_`` pin A
   * - ``code_valid``, its complement, ``memories_invalid``,
       ``reg_wdata[0]`` and ``reg_wdata[11]``
     - the register output or port, or a buffered copy of the needed
       polarity with a free load, nearest to the spare
     - ``u_regs.code_valid``, ``_005192_``, ``u_mbist.memories_invalid``,
       ``net14290``, ``net6520``

Each edited next state (``run``, the flag and ``reg_rdata[11]``) is then
evaluated on the edited netlist and compared with the RTL's before any edit
is written, and the plan stops if one differs.

Spares and connections
~~~~~~~~~~~~~~~~~~~~~~

The fix takes eleven spares of groups g52 and g60, the two within 300 um of
the register unit's control and status flops. ``spare_g60_inv_0`` is left
out, since release 1.3's wiring shuts in its output pin.

.. list-table::
   :header-rows: 1

   * - spare
     - use
     - inputs
     - output
   * - ``spare_g52_mux2``
     - ``reg_wdata[0] && code_valid``
     - S ``code_valid``, A1 ``reg_wdata[0]``, A0 stays on its tie
     - RUN gate's write data pin
   * - ``spare_g52_nor2_0``
     - RUN's next state
     - RUN gate, ``memories_invalid``
     - ``u_regs.run`` D, in place of the 1.3 inverter, whose output is
       left open
   * - ``spare_g60_nand2_1``
     - ``!(reg_wdata[0] && !code_valid)``
     - ``reg_wdata[0]``, ``!code_valid``
     - refusal set term
   * - ``spare_g52_nor2_1``
     - refusal set
     - ``!ctrl_write``, the term above
     - flag hold gate
   * - ``spare_g60_nand2_0``
     - ``!(status_write && reg_wdata[11])``
     - ``STATUS`` write select, ``reg_wdata[11]``
     - flag hold gate
   * - ``spare_g60_a21oi``, ``spare_g60_inv_1``
     - the flag's next state, ``set || (flag && !clear)``
     - flag, clear term, set term
     - flag D
   * - ``spare_g52_nand2_0``
     - ``!(status_read && flag)``
     - ``STATUS`` read select, flag
     - read join
   * - ``spare_g60_mux2``
     - AND of the new read term with the old one
     - S the term above, A1 the nand4's old input, A0 stays on its tie
     - nand4 ``_082969_`` pin A
   * - ``spare_g60_sdfrbpq_0``
     - the flag, renamed ``u_regs.run_refused$_DFFE_PP0P_``
     - see below
     - flag net ``eco1_run_refused``
   * - ``spare_g60_buf``
     - scan link driver
     - flag
     - SCD of the next flop of chain 7

The flag is the spare flop renamed to the name that synthesis gives the RTL
register, with its master and place unchanged, so that the equivalence check
pairs the two. Its clock stays on the list gate's leaf that release 1.3 gave
it. Its reset moves from the group's tie to a reset net of the register unit
with a free load, and its scan enable to a leaf of the scan-enable tree with
a free load. Every net that gains a pin stays within the library's fanout
limit of 8, which the plan checks.

The flag is stitched into chain 7, the only chain of 1,626 flops, between two
group-0 flops at the link nearest to it: after
``u_ifft.g_stage[0].g_ram.u_delay.u_collar.compare_b`` (574 um away) and
ahead of ``...u_collar.fail`` (582 um away). The chains are then 8 of 1,627
flops. The flop's output drives its far link through the spare ``buf_4``.

Layout
~~~~~~

The edits are made on a copy of the final database of release 1.3, and every
net that gains or loses a pin loses its wires. In a routing session read from
that DEF every other net is written as special wiring, so that the router
takes its wires as fixed shapes and routes the fix's nets alone, on Metal2 to
Metal5. Their wires are put back into the edited DEF, and the final stage
script of the flow, unchanged, checks, extracts and times the result.
TopMetal1 and TopVia1 do not change. The layers that do, and the fix's
figures, are in run eco-01.

Release 2.0 compact outline
---------------------------

Release 2.0 is a compact derivative of the block. It takes the RTL of release
1.4 and lays it out again in a 2:1 die of at most 5,195,000 um², against the
6,259,005 um² of releases 1.1 to 1.4. It is signed off as the level
``amur_acq_compact``, with the limits of ``amur_acq`` and three of its own:
the die area above, a search-window power of at most 127.0 mW, and a setup
slack at the slow corner of at least +0.5 ns in func and mbist. The RTL top
module stays ``amur_acq``. The hand-off renames the cell of every view to
``amur_acq_compact`` (Amur-ACQ integration notes, Release 2.0).

Outline
~~~~~~~

The outline is fixed in the flow settings and is no longer sized from a
target utilization. A die of 427 rows at 2:1 would take 5,210,379 um², so
426 rows is the most that the limit allows.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cell area
     - 1.0506 mm² (53,493 logic cells, 13,016 flops)
   * - scan allowance, every flop to ``sg13g2_sdfrbpq_1``
     - 0.1889 mm²
   * - planned cell area, 10% for the tree and repairs
     - (1.0506 + 0.1889) x 1.10 = 1.3635 mm²
   * - macros
     - 1.8916 mm², 36.8% of the core
   * - die
     - 3,223.20 by 1,610.28 um = 5,190,254 um² (6,715 sites by 426 rows),
       4,746 um² under the limit, width over height 2.0016
   * - core
     - 3,204.00 by 1,602.72 um = 5,135,115 um² (424 rows of 6,675 sites)
   * - core margins
     - 9.6 um in x, 3.78 um in y
   * - planned utilization
     - (1.8916 + 1.3635) / 5.1351 = 63.4%

The utilization check asks for at least 64% on the final layout, with 65% as
the target and 67% as the ceiling.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros keep the orientations of release 1.x, R0 above a channel and MX
below it, and the rows are cut around them as before. The rows and the units
of each channel, north to south:

.. list-table::
   :header-rows: 1

   * - row or channel
     - content, west to east
     - height, um
   * - north row, R0, tops flush with the north edge
     - code flush west, delay 512, the register gap, delay 256, delay 128
       flush east
     - 219.77 (delay 512)
   * - north channel
     - registers, control, spectral multiply, inverse pipeline, peak and
       report registers
     - 461.1
   * - band row A, R0
     - band 0 to 3
     - 191.34
   * - central channel
     - forward transform with its crossbar, bank read registers and
       butterflies, BIST controller, stagger roots
     - 275.0
   * - band row B, MX
     - band 4 to 7
     - 191.34
   * - south channel and the free east end of the south row
     - capture unit and sample side
     - 72.8
   * - south row, MX, flush with the south edge
     - capture 0 flush west, capture 1, then 1,614 um of rows for cells and
       the test pins
     - 191.34

The free height is 1,602.72 - 219.77 - 191.34 - 2 x 191.34 = 808.93 um, split
57%, 34% and 9% into the north, central and south channels. The north channel
takes the largest share, since the search holds about 64% of the cells
(35,965 of 56,424 in the regions of run place-compact-01).

Each band row spans the core with three inner gaps of
(3,204.00 - 4 x 784.48) / 3 = 22.03 um, 22.4, 22.4 and 21.0 um after each
macro is moved onto the Metal2 tracks. The rows are cut 24 um from a macro's
ends, so the gaps hold no cell rows. A gap gives about 55 vertical tracks on
Metal2 and Metal4 after the routing adjustments, against about 317 in the
127 um gaps of release 1.x. The floorplan generator's least band gap is set
to 20 um for this outline.

In the north row the code macro is flush west and delay 128 flush east, with
20 um between each macro and its neighbour. The 206.3 um left between delay
512 and delay 256 (x = 1,499.6 to 1,705.9 um) is the register gap at the
centre of the edge, which brings the register port and ``clk`` down to the
north channel. Delay 512 lies beside the inverse stages that it feeds, and
the code macro beside the spectral multiply.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner, um
   * - code
     - R0
     - 9.620, 1,487.720
   * - delay 512
     - R0
     - 814.130, 1,386.730
   * - delay 256
     - R0
     - 1,705.945, 1,469.530
   * - delay 128
     - R0
     - 2,428.820, 1,542.140
   * - band 0, 1, 2, 3
     - R0
     - x = 9.620, 816.500, 1,623.380, 2,428.820 at y = 734.300
   * - band 4, 5, 6, 7
     - MX
     - x = 9.620, 816.500, 1,623.380, 2,428.820 at y = 267.925
   * - capture 0
     - MX
     - 9.620, 3.780
   * - capture 1
     - MX
     - 814.580, 3.780

Crossings of the band rows
~~~~~~~~~~~~~~~~~~~~~~~~~~

A net that crosses a band row passes through a gap on Metal2 or Metal4 or
over a macro on TopMetal1, the only layer there, which it shares with the
20 um supply straps at 50 um. The crossing count
(``scripts/crossing_count.py``) counts the nets with pins on both sides of
each macro row of a placed DEF, and the tracks that the row leaves them:

.. list-table::
   :header-rows: 1

   * - band row
     - gap tracks, Metal2 and Metal4
     - TopMetal1 tracks over the macros
     - crossing nets, release 1.3 final layout
   * - A, release 1.3 core
     - 947
     - 488
     - 265
   * - B, release 1.3 core
     - 947
     - 488
     - 362
   * - A or B, compact core
     - 161
     - 486
     -

The 1.3 crossings fit in that core's gaps. In the compact core the gaps take
about a sixth as many, and the rest would have to climb to TopMetal1. The
compact floorplan was therefore planned from the connections between units.
The count of a pair below is the number of nets that
join the two units in the release 1.3 netlist:

.. list-table::
   :header-rows: 1

   * - units
     - nets
   * - control, registers
     - 694
   * - inverse pipeline, peak selection
     - 251
   * - inverse pipeline, spectral multiply
     - 216
   * - control, spectral multiply
     - 210
   * - capture, forward transform
     - 186
   * - registers, spectral multiply
     - 130
   * - forward transform, BIST controller
     - 120
   * - capture, control
     - 114
   * - forward transform, spectral multiply
     - 97
   * - peak selection, registers
     - 96
   * - register port pins, registers
     - 74
   * - report pins, peak selection
     - 67

The count takes every net between two units, scan links and buffered test
nets among them. The clock tree is left out of the table, and so are the
forward transform and the inverse pipeline (486 nets), which share no port of
the RTL but the BIST bus and the test and reset nets.

The search (registers, control, spectral multiply, inverse pipeline and peak
selection) is one group of tightly joined units, so it takes the north
channel together with the code and delay memories that it reads. The forward
transform stands alone between the band rows, which it reads and writes
through its crossbar. The capture unit and its buffers take the south channel.
The report registers lie in the north channel beside the report pins. Each
pipeline then stays on one side of a band row, and the nets that still cross
are the capture read of stage 0 (row B), the spectral multiply's band reads
and the register unit's BIST and status nets (row A). Run place-compact-01
records the three arrangements that were placed, with their crossings and
global route overflow.

Unit regions in global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer counts no cost for a net that crosses a band row. Left free, it
spreads a unit over two channels wherever that shortens its other nets. Every
cell of the netlist is therefore held to its unit's channel during global
placement, and the regions are removed before legalization.

* The regions and the units in each are set in the flow settings, by
  instance name (``PLACE_REGIONS``). Each region spans the core from one band
  row to the next or to the core edge, so that the north and south regions
  take in the free ends of their macro rows.
* A cell whose name gives no unit (a gate of synthesis) goes with the
  registers that it feeds: it takes the region of the named cells that its
  outputs reach through other such cells, each step of logic counting 0.9 of
  the one after it, over nets of at most 40 pins and up to sixteen steps.
  What reaches no named cell takes the region of most of its neighbours, and
  the few left over go to the central region. A first vote by neighbours
  alone put parts of the capture unit's next-state logic in the north
  channel (runs/close-20.rst).
* The top two rows of the register gap lie outside every region, because the
  placer needs some free rows.
* The spares are fixed and join the region that holds them.

Pins
~~~~

Signal pins keep the layers of release 1.x, Metal3 on the west and east
edges and Metal4 on the north and south edges. Each edge keeps its release 1.x
order, taken from the release 1.3 final DEF into ``flow/pin_order.txt``, and
its pins are spread evenly on tracks over the edge's region:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - region, um
   * - north
     - ``rst_n``, ``reg_*``
     - 76
     - x = 1,523.62 to 1,681.95, the register gap
   * - north
     - ``clk``
     - 1
     - x = 1,611.84, the track nearest the centre of the edge
   * - east
     - ``rpt_*``
     - 67
     - y = 945.64 to 1,366.73, beside the north channel
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_i``, ``smp_q``
     - 6
     - y = 215.12 to 247.93, beside the south channel
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 21
     - x = 1,643.06 to 3,193.60, beside the free east end of the south row

Each region lies 20 um or more inside the span of its channel or gap. The
sample pins have moved from beside the north channel to beside the south one,
and the report pins from the south to the north, with the units that use
them.

Supply taps
~~~~~~~~~~~

The power grid keeps the structure of release 1.x (Power grid). TopMetal1
carries 64 straps, 20 um wide, centred at x = 26.6 + 50 n um, with ``VSS``
for even ``n`` and ``VDD`` for odd ``n``. The chip feeds each rail through
six TopMetal2 taps, on the strap of its net nearest to 1/6, 1/2 and 5/6 of
the die width, 5 um inside the north and south edges:

.. list-table::
   :header-rows: 1

   * - rail
     - x, um
     - y, um
   * - ``VDD``
     - 576.6, 1,576.6, 2,676.6
     - 5.00 and 1,605.28
   * - ``VSS``
     - 526.6, 1,626.6, 2,726.6
     - 5.00 and 1,605.28

The points are listed in ``[power]`` of the compact level's sign-off
configuration, which the drop analyses take as their sources.

Spare cells
~~~~~~~~~~~

The floorplan generator places the spare groups of release 1.3 (Spare cells)
on the rows of the compact outline, with the same cells, names, ties and
rules. It makes 49 groups of 20 cells (980 cells), and every sampled row
point lies within 289.8 um of a group centre, against the 300 um reach (the
floorplan of run place-compact-01).

.. list-table::
   :header-rows: 1

   * - groups
     - count
   * - north channel lines (y = 1,047.06 and 1,270.08 um)
     - 9 + 9
   * - central channel line (y = 597.24 um)
     - 10
   * - south channel line (y = 230.58 um)
     - 6
   * - register port, test pins, report port
     - 3
   * - greedy cover: the free east end of the south row, the rows under the
       shorter north-row macros, and the channel ends
     - 12
   * - total
     - 49

Each spare flop keeps the clock rule of release 1.3 (R3-2). After the first
placement it is joined to the output of the unit clock gate that clocks the
nearest register, and the tree builder puts it on a leaf of that gate. A
spare flop therefore clocks only while its gate is open. The hand-off spare
map names each flop's gate and the phases of operation in which that gate is
open (R5-3).

Scan and shift groups
~~~~~~~~~~~~~~~~~~~~~

The shift groups keep their units, and with the ``RUN_REFUSED`` flag in group
0 and the BIST controller's kept start (release 2.2) in group 3 they hold
3,354, 3,304, 3,203 and 3,156 flops. Chain 0 holds 1,628 flops and the
other chains 1,627. The regions of the groups change with the channels: group 0 has
the capture unit in the south channel and the rest of its units in the north
one, and the inverse stages and peak selection of groups 2 and 3 lie in the
north channel.
