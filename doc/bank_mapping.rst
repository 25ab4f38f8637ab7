Band memory bank mapping
========================

The forward transform keeps the 4,096 band words in eight single-port
512x64 macros. Word ``w`` (12 bits) lies in

* bank ``{parity(w), w[1:0]}``, with ``parity(w)`` the XOR of all twelve bits,
* row ``w[11:3]``.

Each bank then holds exactly 512 words, because ``w[2]`` follows from the
parity and the other eleven bits. The two words of a butterfly pair differ in
one bit, so one of them has even parity and lies in banks 0 to 3, and the
other lies in banks 4 to 7. They are called the even and the odd word.

Read order
----------

Every stage processes the 2,048 word pairs in the order of a pair count
``c``, one pair every ``P = 4/B`` cycles, and reads and writes the even word
of a pair before the odd word. In stage ``s`` the partner bit is
``j = 11 - s`` (stages 12 and 13 pair lanes within a word, so they pair words
on ``j = 0``). The pair index ``m`` is ``c``, except that with ``j`` at 0 or
1 ``m[1]`` is replaced by ``c[1] ^ c[0] ^ parity(c[10:2])``, which makes
``parity(m) = c[1]``. The lower word of the pair is ``m`` with a zero inserted
at bit ``j``, and the upper word has bit ``j`` set.

With this order, bits 1 and 0 of the even word are a fixed permutation of
``c[1:0]`` in every stage:

* ``c[1:0]`` for ``j >= 2``,
* ``{c[1], c[0]}`` for ``j = 1``,
* ``{c[0], c[1]}`` for ``j = 0``.

Stage 0 reads the capture buffers instead of the band. Pair ``c`` takes
samples ``4c`` to ``4c+3`` of both buffers, from capture word ``c >> 2``,
which is read once for each of its four pairs.

Pipeline
--------

The request registers, the crossbar and the butterflies give a fixed
distance ``L`` from the read request of a pair's even word to the write
request of the same word. At B = 2 the registers are:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - read request (bank, row), even word; the odd word follows at 1
   * - 1
     - macro input register at the macro; the macro reads at the end of the cycle
   * - 3
     - read register at the macro
   * - 4
     - return register across the channel (bank multiplexer)
   * - 5
     - hold register, even word scaled by the block-floating shift
   * - 6
     - pair register (X, Y), scaled
   * - 7, 8
     - butterfly inputs, lanes 0 and 1, then lanes 2 and 3
   * - 8, 9
     - sum and difference, with the CORDIC output of the angle issued at 0, 1
   * - 9, 10
     - partial products
   * - 10, 11
     - butterfly outputs
   * - 11, 12
     - result register lanes
   * - 13
     - write request, even word; the odd word follows at 14

The schedule for each B follows. All figures are in cycles.

.. list-table::
   :header-rows: 1

   * - B
     - pair period
     - odd read after even
     - ``L``
     - odd write after even
     - hand-over
     - stage
     - start to done
   * - 1
     - 4
     - 1
     - 15
     - 3
     - 15
     - 8,207
     - 114,899
   * - 2
     - 2
     - 1
     - 13
     - 1
     - 13
     - 4,109
     - 57,527
   * - 4
     - 1
     - 0 (second port)
     - 11
     - 0 (second port)
     - 12
     - 2,060
     - 28,841

Every stage lasts the same number of cycles. The last write of a stage
reaches its macro one cycle before the first read of the next stage, and the
block-floating flags of the stage are final before the next stage's first read
data arrive. So the pipeline is drained at every hand-over and no read
overtakes the write it depends on.

Why reads and writes never meet
-------------------------------

* B = 2: even words are read on even cycles and odd words on odd cycles.
  ``L`` is odd, so in every cycle the write goes to the other half of the
  banks than the read.
* B = 1: reads fall on cycles ``4c`` and ``4c+1``, writes on ``4c+15`` and
  ``4c+18``, which are 3 and 2 modulo 4. No cycle has both.
* B = 4: pair ``c`` is read on two ports while pair ``c - 11`` is written on
  two ports. Within each half the bank is bits 1 and 0 of the word, a fixed
  permutation of the pair count's low two bits (the odd word's are those of
  the even word XOR a constant of the stage). Because 11 is not a multiple of
  4, the four banks differ.
* Search reads start after ``done``, one a cycle, with no writes.

The check ``scripts/bank_map_check.py`` enumerates every access of every
stage, the hand-overs and the 16,384 search reads for B = 1, 2 and 4, with
the bank function above and the schedule constants read from ``acq_fft``.
It fails on two accesses to one bank in a cycle, on a read before the write
it depends on, and on a stage that does not write every word once.
``--bad-mapping`` replaces the bank by ``w[2:0]``, and the check then fails
at B = 2 and B = 4. B = 1 has at most one access a cycle, so no mapping can
conflict there. The RTL also asserts that no bank sees two requests in a
cycle.

Search port
-----------

``srch_rd_bin`` is a frequency bin in natural order. Its position is
``p = bitrev14(bin)``, so the word is ``p >> 2`` and the lane ``p & 3``. The
data leave ``SEARCH_READ_LATENCY`` (5) cycles after the request: request
register, macro input register, macro, read register, and an output register
that selects bank and lane.
