Amur-ACQ interface
==================

This document specifies what is seen at the ports and registers of
``amur_acq``. The arithmetic behind the reports is in the specification
(Amur-ACQ specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - north
     -
     - main clock, 122.88 MHz (25 MHz in shift and capture)
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - main reset, active low, at least 500 ns
   * - ``reg_req``
     - in
     - 1
     - north
     - async
     - register request, four-phase
   * - ``reg_wr``
     - in
     - 1
     - north
     - async
     - 1 for a write, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - north
     - async
     - register address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - north
     - async
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``clk``
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``smp_clk``
     - in
     - 1
     - west
     -
     - sample clock, 8.192 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - west
     - async
     - sample-domain reset, active low, at least 500 ns
   * - ``smp_i``, ``smp_q``
     - in
     - 2 each
     - west
     - ``smp_clk``
     - sample codes, taken on the rising edge
   * - ``rpt_valid``
     - out
     - 1
     - east
     - ``clk``
     - high for one cycle with each report
   * - ``rpt_hyp``
     - out
     - 9
     - east
     - ``clk``
     - hypothesis number ``h``
   * - ``rpt_best_mag``
     - out
     - 16
     - east
     - ``clk``
     - magnitude of the best peak
   * - ``rpt_best_phase``
     - out
     - 10
     - east
     - ``clk``
     - code phase of the best peak, in half chips
   * - ``rpt_second_mag``
     - out
     - 16
     - east
     - ``clk``
     - magnitude of the second-best peak
   * - ``rpt_second_phase``
     - out
     - 10
     - east
     - ``clk``
     - code phase of the second-best peak
   * - ``rpt_exp``
     - out
     - 5
     - east
     - ``clk``
     - block exponent of the snapshot
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     - 1 in shift
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk``
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - south
     - async
     - starts memory BIST while high
   * - ``mbist_done``
     - out
     - 1
     - south
     - ``clk``
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - south
     - ``clk``
     - BIST found a fault, valid with ``mbist_done``

Register port
-------------

The host drives ``reg_addr``, ``reg_wr`` and ``reg_wdata``, then raises
``reg_req``. The block synchronizes ``reg_req`` into ``clk``, performs the
access once, and raises ``reg_ack``. For a read, ``reg_rdata`` takes the
register's value one cycle before ``reg_ack`` rises and holds it until one
cycle before the next read's acknowledge. The host lowers ``reg_req`` after it sees ``reg_ack``, and the
block then lowers ``reg_ack``. The host raises ``reg_req`` again only after it
sees ``reg_ack`` low. ``reg_ack`` rises within 6 ``clk`` cycles of ``reg_req``,
or of the end of ``rst_n`` for a request that is already high then, and
falls within 6 cycles of the fall of ``reg_req``.

A read returns the value of the register in one ``clk`` cycle between the
synchronized request and the acknowledge, so a field that changes during the
transfer reads either its old or its new value, and the 32 bits are coherent.

While ``rst_n`` is low, ``reg_ack`` stays low and no request is taken. A
request that is already high when ``rst_n`` ends is taken as lost: it is
acknowledged without being performed, and ``STATUS.LOST`` is set. One that
rises within 4 cycles of that may be lost in the same way or performed. A
request that rises later is performed.

Registers
---------

Addresses are register numbers on ``reg_addr``. An unlisted address reads 0
and ignores writes. Bits that a register's row does not list read 0 and
ignore writes. All registers return to the default on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x41435131
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: run snapshots continuously; from release 1.4 refused
       while ``CODE_VALID`` is low, and cleared by a BIST
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x03
     - ``HYP_COMMIT``
     - WO
     -
     - any write commits the shadow hypothesis list
   * - 0x04
     - ``EXPONENT``
     - RO
     - 0
     - bits 4:0: block exponent of the latest report's snapshot
   * - 0x05
     - ``SAMPLE0``
     - RO
     - 0
     - sample count of sample 0 of the latest report's snapshot
   * - 0x06
     - ``CAPTURE0``
     - RO
     - 0
     - sample count of sample 0 of the latest completed capture
   * - 0x07
     - ``MBIST_MAP``
     - RO
     - 0
     - bits 13:0: macros that failed the latest BIST
   * - 0x08
     - ``CODE_ADDR``
     - RW
     - 0
     - bits 7:0: code memory word address
   * - 0x09
     - ``CODE_LO``
     - RW
     - 0
     - bits 31:0 of the next code word
   * - 0x0A
     - ``CODE_HI``
     - WO
     -
     - writes ``{CODE_HI, CODE_LO}`` to word ``CODE_ADDR``, then increments
       ``CODE_ADDR`` (wrapping at 256)
   * - 0x10 to 0x19
     - ``HYP_SHADOW0`` to ``9``
     - RW
     - 0
     - bit ``h mod 32`` of register ``h div 32`` selects hypothesis ``h``;
       bits for ``h > 293`` read 0

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - function
   * - 0
     - ``RUNNING``
     - capture, transform, search or drain frame in progress; at the end of
       a search it falls when the drain state ends, 1,280 cycles after the
       drain frame starts and 224 cycles after the last report, if no
       capture or transform runs then
   * - 1
     - ``CAPTURING``
     - a capture is in progress
   * - 2
     - ``TRANSFORMING``
     - the forward transform is in progress
   * - 3
     - ``SEARCHING``
     - a search (frames of hypotheses) is in progress; falls as the drain
       frame starts, 1,056 cycles before the last report
   * - 4
     - ``BAND_VALID``
     - the band memory holds a finished transform
   * - 5
     - ``CODE_VALID``
     - a code word was written since the last reset or BIST
   * - 8
     - ``LOST``
     - sticky: a request was acknowledged without being performed at reset exit
   * - 9
     - ``CAPTURE_ABORTED``
     - sticky: a capture was aborted by a sample-domain reset
   * - 10
     - ``CODE_REFUSED``
     - sticky: a ``CODE_HI`` write came while ``RUNNING`` and was not performed
   * - 11
     - ``RUN_REFUSED``
     - sticky, from release 1.4: a ``CTRL`` write with ``RUN`` = 1 came while
       ``CODE_VALID`` was low and was not performed; reads 0 in release 1.3
   * - 12
     - ``MBIST_DONE``
     - the latest BIST has finished
   * - 13
     - ``MBIST_FAIL``
     - the latest BIST found a fault
   * - 31:16
     - ``SNAPSHOTS``
     - transforms started since reset, modulo 65,536

Writing 1 to a sticky bit clears it. Other ``STATUS`` bits ignore writes.

Operation
---------

The host loads the code spectrum (256 words through ``CODE_ADDR``,
``CODE_LO`` and ``CODE_HI``), writes the hypothesis list to ``HYP_SHADOW0``
to ``9``, commits it through ``HYP_COMMIT``, and sets ``CTRL.RUN``. The
engine then captures, transforms and searches snapshots back to back. From
release 1.4 ``RUN`` is refused until a code word has been written since the
last reset or BIST, so after either the host loads the code again before it
sets ``RUN``.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``RUN`` set while idle, ``CODE_VALID`` high
     - the first capture starts within 8 cycles; while the sample domain is
       in reset, the capture starts as it leaves reset, with sample 0 at
       count 0; ``RUNNING`` and ``CAPTURING`` stay low until then
   * - ``RUN`` set while ``CODE_VALID`` is low (after ``rst_n`` or a BIST,
       before a ``CODE_HI`` write)
     - from release 1.4: acknowledged, not performed; ``RUN`` stays 0, no
       capture starts, and ``RUN_REFUSED`` is set. Release 1.3 runs against
       the code memory as it is
   * - ``RUN`` set while running
     - no effect
   * - ``RUN`` cleared
     - a capture in progress is abandoned; a transform or search in progress
       completes with all its reports and the drain frame; no new snapshot
       starts
   * - ``HYP_COMMIT`` during a search
     - the running search keeps its list; the committed list becomes active
       at the start of the next search
   * - ``HYP_SHADOW`` written without a commit
     - no effect on any search
   * - empty list at a search start
     - the search ends at once, with no frame and no report
   * - ``CODE_HI`` while ``RUNNING``
     - acknowledged, not performed; ``CODE_REFUSED`` is set
   * - status read while it changes
     - old or new value, coherent over the 32 bits
   * - ``rst_n`` during a register transfer
     - see Register port; a transfer is never performed twice
   * - ``smp_rst_n`` during a capture
     - capture aborted, ``CAPTURE_ABORTED`` set, capture started again;
       while the sample domain is in reset, the capture starts as it leaves
       reset, with sample 0 at count 0; ``RUNNING`` and ``CAPTURING`` stay
       low until then
   * - ``smp_rst_n`` during a transform or search
     - no effect on them; the next capture waits for the sample domain
   * - ``mbist_en`` during a search or capture
     - engine aborted at once (no further report), BIST runs, memories
       marked invalid (``BAND_VALID`` and ``CODE_VALID`` cleared); from
       release 1.4 ``RUN`` is cleared too, so no snapshot starts after the
       test. Release 1.3 keeps ``RUN`` and starts a capture as soon as
       ``mbist_en`` falls

Report port
-----------

A report is one cycle of ``rpt_valid`` with its fields. The fields hold
their values until the next report and are 0 after ``rst_n``. Reports of one
snapshot come in ascending ``h``, exactly 1,024 cycles apart, one for each
hypothesis of the active list, each exactly 6 cycles after the last
inverse-FFT output of its frame. The timing from the transform's start is
fixed at a given B. In cycles after the transform starts:

.. list-table::
   :header-rows: 1

   * - event
     - B = 1
     - B = 2
     - B = 4
   * - transform done
     - 114,899
     - 57,527
     - 28,841
   * - first frame of the search
     - 114,908
     - 57,536
     - 28,850
   * - first report (``FIRST_REPORT``)
     - 116,988
     - 59,616
     - 30,930
   * - report of the ``i``-th hypothesis
     - 116,988 + 1,024 ``i``
     - 59,616 + 1,024 ``i``
     - 30,930 + 1,024 ``i``

At every B the first report leaves 2,080 cycles after the first frame and
2,089 after the transform's done.

No report leaves in BIST. In the test modes the report pins show what the
scan load and the capture put into their registers, so ``rpt_valid`` high
is no report there.

Memory BIST
-----------

``mbist_en`` is synchronized into ``clk``. Its rise aborts the engine,
clears ``STATUS.MBIST_DONE``, ``MBIST_FAIL``, ``BAND_VALID`` and
``CODE_VALID`` (from release 1.4 also ``CTRL.RUN``, at the start and at the
end of the test, an early stop included), and starts March C- on all 14
macros. ``mbist_done`` rises when the test ends, 10,255 cycles after the rise
of ``mbist_en``, and stays high while ``mbist_en`` is high. ``mbist_fail`` is
valid while ``mbist_done`` is high and 0 otherwise. Both fall within 6 cycles
of the fall of ``mbist_en``. A fall of ``mbist_en`` more than three cycles
before ``mbist_done`` stops the test without ``mbist_done``. After a later
fall ``mbist_done`` may still rise, and it falls within 6 cycles of the
fall. ``MBIST_MAP`` keeps the failing macros until the next BIST or
``rst_n``: bits 0 and 1 capture 0 and 1, bits 2 to 9 band 0 to 7, bit 10
code, bits 11 to 13 delay 512, 256 and 128.

A stopped test winds down for up to nine cycles. A rise of ``mbist_en``
during the wind-down is kept, and the next test starts as it ends, however
short the low time of ``mbist_en`` was. ``rst_n`` stops a test; if
``mbist_en`` is still high when ``rst_n`` ends, a new test starts.
Where ``RUN`` was set during a test that is stopped early, the engine is
released one cycle before ``RUN`` is cleared: a capture starts in that cycle
and is abandoned in the next, and ``STATUS`` shows ``RUNNING`` and
``CAPTURING`` for that cycle.
