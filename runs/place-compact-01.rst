Compact floorplan: arrangements at placement
============================================

Release 2.0 places the netlist of release 1.4 in a die of 3,223.20 by
1,610.28 um, where the band gaps come to 22 um. Three arrangements
of the macros and units were placed, and each was judged by the global route of the placement
stage and by the crossing count on its placed DEF. The third is the floorplan
of commit 4b7a27f. Tries 1 and 2 were not committed.

Try 1 took the arrangement of release 1.x and fitted it to the new core,
without regions. The north row held capture 0, capture 1, the register gap
and the code macro, and the south row delay 512, 256 and 128 from the west.
The inverse pipeline and peak selection were meant for the south channel.
The global route was 25,169 tracks over, 11.7% of the die asked for more
than detailed routing can fill, and the tightest area came to 217% over
band 5. The placer spread units across the band rows, since a crossing costs
it nothing. The transform put 4,663 cells into the south channel, inverse
stage 7 put 3,467 into the central one, and each bank's own logic stood
partly on the far side of its macro. Band row A was crossed by 769 nets and
band row B by 868.

Try 2 kept the macros and held every cell to its unit's channel during global
placement, with the capture, register and control units in the north channel,
the transform, spectral multiply and BIST controller in the central one, and
the inverse pipeline and peak selection in the south. The overflow fell to
11,283 tracks, with 5.0% of the die over 100%, and the crossings to 725 and
530.
Most of those over row A were the spectral multiply's code reads (97), the
peak results read by the register unit (84, and 93 over row B) and the
control unit (81). The arrangement split the search over three channels,
while the connections between units in the 1.3 netlist join it tightly
(control and registers 694 nets, inverse and peak 251, control and spectral
multiply 210).

Try 3 puts the search (registers, control, spectral multiply, inverse
pipeline and peak selection) in the north channel beside the code and delay
memories, which move to the north row, with the register gap at the centre of
the edge. The transform stands alone in the central channel, and the capture
unit with its buffers in the south row and channel. The regions of try 2 are
kept. The overflow fell to 693 tracks, the tightest area to 114% (over band 0)
and the share of the die over 100% to 0.0%. The nets still crossing row B are
the capture read of stage 0 (36 nets of capture data) and the buffers' own
control. Those over row A are the spectral multiply's band reads and the
register unit's BIST and status nets.

Crossing count on the placed DEF of try 3::

    ROW y 734.3-925.6: u_fft.g_bank\[0\] u_fft.g_bank\[1\] u_fft.g_bank\[2\] u_fft.g_bank\[3\]
      gaps: 794.1-816.5 (22.4 um, 55 tracks), 1601.0-1623.4 (22.4 um, 55 tracks), 2407.9-2428.8 (21.0 um, 51 tracks)
      tracks: 161 in the gaps on Metal2 and Metal4, 486 on TopMetal1 over the macros
      crossing nets: 371
           34  u_specmul | u_specmul
           27  u_regs | u_mbist
    ROW y 267.9-459.3: u_fft.g_bank\[4\] u_fft.g_bank\[5\] u_fft.g_bank\[6\] u_fft.g_bank\[7\]
      gaps: 794.1-816.5 (22.4 um, 55 tracks), 1601.0-1623.4 (22.4 um, 55 tracks), 2407.9-2428.8 (21.0 um, 51 tracks)
      tracks: 161 in the gaps on Metal2 and Metal4, 486 on TopMetal1 over the macros
      crossing nets: 233
           25  u_capture | u_capture
           18  u_fft | u_capture.buffer1
           18  u_fft | u_capture.buffer0
    CELLS BY UNIT AND BAND (y from north to south)
      u_fft                        926-1387:9  459-734:12452

.. list-table::
   :header-rows: 1

   * - placement stage
     - try 1
     - try 2
     - try 3
   * - global route overflow, tracks
     - 25,169
     - 11,283
     - 693
   * - Metal2
     - 6,055
     - 3,555
     - 435
   * - Metal3
     - 6,188
     - 1,706
     - 43
   * - Metal4
     - 1,925
     - 760
     - 21
   * - Metal5
     - 694
     - 65
     - 0
   * - TopMetal1
     - 10,307
     - 5,197
     - 194
   * - tightest area, of what detailed routing can fill
     - 217%, over band 5
     - 158%, over band 2
     - 114%, over band 0
   * - die over 100%
     - 11.7%
     - 5.0%
     - 0.0%
   * - nets crossing band row A
     - 769
     - 725
     - 371
   * - nets crossing band row B
     - 868
     - 530
     - 233
   * - nets crossing the north row
     - 49
     - 66
     - 66
   * - legalized HPWL, m
     - 4.50
     - 4.41
     - 3.65

A band row of the compact core leaves 161 gap tracks and 486 TopMetal1 tracks
over its macros, 647 in all. The crossings of try 3 take 57% of them at row
A and 36% at row B. The
regions of try 3 held 35,965 cells in the north channel, 17,339 in the
central one and 3,120 in the south, with 10 cells that no unit claimed sent
to the central region. The floorplan placed 49 spare groups (980 cells), with
every sampled row point within 289.8 um of a group centre.

The north row is crossed by 66 nets, the register port's among them (28
``reg_rdata``, 27 ``reg_wdata``, 5 ``reg_addr``), through the 514 tracks of
the register gap. No congested gcell edge lies in the band of the north row
at the placement or the routing stage.

Try 3 was taken through the clock tree and the routing stage at the same
commit. After the tree and the repairs, the routing stage's global route was
1,895 tracks over (Metal2 834, Metal3 128, Metal4 101, Metal5 13, TopMetal1
819), its tightest area 136% and 0.7% of the die over 100%. Detailed routing
reached 0 violations in its first run.

Band row A carries most of the remaining overflow at both stages. Counted by
place from the congestion reports of try 3:

.. list-table::
   :header-rows: 1

   * - congested gcell edges
     - placement stage
     - routing stage
   * - band row A, gaps
     - 179
     - 216
   * - band row A, over the macros
     - 199
     - 768
   * - band row B, gaps and over the macros
     - 33
     - 55
   * - central channel
     - 52
     - 115
   * - north channel and north row
     - 1
     - 7
   * - south channel and south row
     - 13
     - 89
   * - total
     - 477
     - 1,250

Try 4: logic with the registers it feeds
----------------------------------------

Try 3 kept its arrangement through the closure (runs/close-20.rst), where a
capture path crossed both band rows four times: the regions' vote had given
some of the capture unit's next-state logic, which reads control signals,
the north channel. From commit b1a4497 a cell without a unit name takes the
region of the named cells that its outputs reach, so logic goes with the
register that it feeds. On the same arrangement:

.. list-table::
   :header-rows: 1

   * - figure
     - try 3
     - try 4
   * - nets crossing the north row, band row A, band row B, the south row
     - 66, 371, 233, 18
     - 55, 198, 227, 19
   * - placement's global route overflow (tracks)
     - 693 (Metal2 435, TopMetal1 194)
     - 77 (Metal2 20, Metal3 42, TopMetal1 15)
   * - tightest area at placement
     - 114%
     - 105%
   * - share of the die over 100%, routing stage's global route
     - 0.7%
     - 0.0%

Try 4 is the floorplan of release 2.0.

Not checked at this stage:

* Timing was not compared between the tries. The placement stage's timing
  report of try 3 gives a worst slack of -111.90 ns (TNS -251,580.55 ns), on
  the recovery check of the main reset: the OR of the reset synchronizer and
  ``test_mode`` drives about 3,000 reset pins unbuffered at that stage. In
  the clock tree stage's report the worst recovery path from the same
  synchronizer has +1.65 ns at the slow corner. Why
  the net stayed unbuffered at placement in try 3 alone was not examined.
* The crossbar and macro read paths were not timed at placement.
* The utilization check runs on the final layout and was not run. The
  planned 63.4% lies under its 64% floor. The clock tree stage's area report
  gives 3,283,629 um² of cells and macros, 63.9% of the core.
* No sign-off, IR drop, power, stagger, antenna, DRC or LVS figure was taken,
  and the spares' reach was measured on the floorplan's rows only.
* Tries 1 and 2 were not taken past placement.
