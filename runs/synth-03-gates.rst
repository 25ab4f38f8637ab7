Synthesis of release 1.2: search-phase clock gates
==================================================

Release 1.2 adds 34 clock gates inside the units, which stop the register
groups that hold still in the search phase (Amur-ACQ specification,
Search-phase clock gates). Release 1.1 (commit f4c9112, the
build of run signoff-03) and release 1.2 (commit 80f6a3f) were synthesized
flat at the slow corner with registers kept (``make synth``), before any layout. Logic cells
exclude buffers and ties, and clock gates are the ``sg13g2_slgcp_1`` cells.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, 1.1
     - logic cells, 1.2
     - registers, 1.1
     - registers, 1.2
     - clock gates, 1.1
     - clock gates, 1.2
   * - capture
     - 2,691
     - 2,794
     - 941
     - 943
     - 2
     - 7
   * - forward transform
     - 16,066
     - 16,240
     - 3,531
     - 3,531
     - 8
     - 18
   * - spectral multiply
     - 2,073
     - 2,112
     - 427
     - 427
     - 1
     - 3
   * - inverse pipeline
     - 23,584
     - 23,808
     - 5,943
     - 5,946
     - 10
     - 17
   * - peak
     - 1,909
     - 1,927
     - 473
     - 473
     - 0
     - 4
   * - control
     - 3,453
     - 3,452
     - 846
     - 846
     - 0
     - 2
   * - registers
     - 2,889
     - 2,906
     - 784
     - 784
     - 0
     - 3
   * - BIST controller
     - 315
     - 319
     - 57
     - 57
     - 0
     - 1
   * - top
     - 36
     - 33
     - 8
     - 8
     - 11
     - 11
   * - total
     - 53,016
     - 53,591
     - 13,010
     - 13,015
     - 32
     - 66

The gates cost 575 logic cells (1.1%): the enable terms, the collars'
change detectors (a 17-bit compare and seven bit compares in each of the 14
collars) and the loads that now pass their old values through a clock gate
instead of a hold multiplexer where the register kept one. Five registers
are new, all on the unit clocks: a read-issued flag in each capture buffer
and a BIST-read flag in each of the three inverse delay memories, which time
their read gates. No register moved between units, and no gated register
was removed or merged.

The plan expected the cells to fall where a register's hold multiplexer
goes away under a gate. Few did: most of the gated registers load a value
every cycle in the 1.1 RTL (pipelines, data words, the collars' bus copy),
and so had no multiplexer to lose. The outline of release 1.1 is kept, and
the final layout's utilization is 52.15% (``scripts/check_utilization.py``
on the layout of run signoff-04).

Synthesis at 4 and at 8 threads gave the same netlist, byte for byte
(SHA-256 e3f8bc15...), so the thread count that the synthesis stamp now
records changes nothing here. The commit message of 67e9647 gives 52,976
logic cells and 13,010 registers for release 1.2. Those came from a count
file left from an earlier build and are wrong; the figures above come from
``make synth`` on the 1.2 netlist.
