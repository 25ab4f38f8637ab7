Amur-ACQ integration notes
==========================

Amur-ACQ (``amur_acq``) is the FFT acquisition engine of a GLONASS G1
timing receiver, which captures 2 ms snapshots of 2-bit samples and reports
the best and second-best correlation peak of every frequency hypothesis.

It is delivered as one flat hard block in IHP SG13G2 with 14 kit SRAMs. The
ports, registers and report timing are specified in the interface document
(Amur-ACQ interface), and the design behind them in the specification
(Amur-ACQ specification). These notes give what the chip must provide around
the block. Release 2.0 (``amur_acq_compact``) has its own outline, pins and
supply taps, which are given in Release 2.0 at the end.

Outline and pins
----------------

This section and Supplies give releases 1.1 to 1.4. The die is 3,538.08 by
1,769.04 um (6.259 mm²), with its long side west to east and its origin at
the lower-left corner. The block uses every routing
layer up to TopMetal1. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span, um
   * - west
     - Metal3
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``
     - y = 1,274.53 to 1,540.49
   * - east
     - Metal3
     - ``rpt_valid``, ``rpt_hyp``, ``rpt_best_mag``, ``rpt_best_phase``,
       ``rpt_second_mag``, ``rpt_second_phase``, ``rpt_exp``
     - y = 145.75 to 411.70
   * - north
     - Metal4
     - ``rst_n``, ``reg_req``, ``reg_wr``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x = 1,599.06 to 1,939.22
   * - north
     - Metal4
     - ``clk``
     - x = 1,769.04
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - x = 1,065.26 to 1,769.04
   * - north to south
     - TopMetal1
     - ``VDD``, ``VSS``
     - 70 straps, see Supplies

The exact pin shapes are in the LEF.

Supplies
--------

The supply network ends in 70 TopMetal1 straps, 20 um wide, running north
to south from die edge to die edge. They are centred at x = 34.04 + 50 n um, with
``VSS`` for even ``n`` and ``VDD`` for odd ``n``. The block has one supply
of 1.2 V, and the SRAM array supply is joined to ``VDD`` inside the block.

The chip must feed each rail through six TopMetal2 taps, three over the
north edge and three over the south edge:

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres x, um
     - tap centres y, um
   * - ``VDD``
     - 584.04, 1,784.04, 2,984.04
     - 5.00 and 1,764.04
   * - ``VSS``
     - 634.04, 1,734.04, 2,934.04
     - 5.00 and 1,764.04

The block's share of the static IR drop is 2% of 1.2 V at 1.25 times the
power of the search phase, which is 1.6% (19.2 mV) at the search phase's own
power, measured from these taps. In shift, with every scan flop toggling at
50% on the 25 MHz clock, the share is 2% (24 mV). The drop in the chip's
grid ahead of the taps is outside these figures. On the final layout the
search phase's 122.7 mW (typical corner) drops 5.9 mV (0.49%) on ``VDD`` and
6.3 mV (0.53%) on ``VSS`` (run signoff-05). In shift the drop is 5.0 mV (0.41%)
and 5.3 mV (0.44%) at 65.8 mW (the own check of the same run).

TopMetal2 belongs to the chip: the block draws nothing on TopMetal2 or
TopVia2, and the whole die is free for the chip's straps there. The chip
must keep the kit's rule TM2.bR over the block as anywhere else: where a
TopMetal2 line wider than 5 um runs beside another for more than 50 um,
the two must be at least 5 um apart, in straps and taps too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - modes
     - note
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - func, mbist
     - main clock
   * - ``smp_clk``
     - 8.192 MHz ±200 ppm (122.07 ns)
     - func, mbist
     - duty cycle 30% to 70%, any phase to ``clk``
   * - ``clk``
     - 25 MHz (40 ns, 50% duty cycle)
     - shift, capture
     - tester clock, ``smp_clk`` unused

Both clocks must run while either reset is low. Outside resets ``smp_clk``
may stop; a capture then waits for its remaining words.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - main domain and registers
     - 500 ns
   * - ``smp_rst_n``
     - sample domain and sample count
     - 500 ns

Both are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. A register request that is high
when ``rst_n`` ends, or rises within 4 ``clk`` cycles of that, can be
acknowledged without being performed, and ``STATUS.LOST`` then records it.
A request that rises later is performed. ``test_mode`` holds every internal
reset inactive.

Register port
-------------

The register port is asynchronous to every clock of the chip and uses a
four-phase handshake on ``reg_req`` and ``reg_ack``. The host keeps
``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high.
``reg_ack`` follows each edge of ``reg_req`` within 6 ``clk`` cycles. The
protocol and the registers are specified in the interface document
(Amur-ACQ interface, Register port and Registers).

Report port
-----------

A report is one cycle of ``rpt_valid`` with its fields, synchronous to
``clk``. The port has no backpressure. Reports leave at fixed cycles after
the transform starts, so the receiver must take every report in its cycle
and can match it to its hypothesis by cycle count.

.. list-table::
   :header-rows: 1

   * - event, B = 2
     - cycles after the transform starts
   * - transform done
     - 57,527
   * - first report
     - 59,616
   * - report of the ``i``-th hypothesis
     - 59,616 + 1,024 ``i``

A snapshot of 294 hypotheses takes 358,594 cycles on the bench. The fields
hold until the next report.

Test
----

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

In func and mbist ``mbist_en`` is an asynchronous input with its 8 ns bound,
and the paths behind its synchronizer are timed.

``test_mode`` is static through a scan session. All 13,017 flops of the
design are scan flops on eight chains from ``scan_in[k]`` to
``scan_out[k]``, of 1,628 flops (chain 0) and 1,627 flops (chains 1 to 7).
The 98 spare flops stay off the chains. A chain's length in shift cycles is
its number of flops.

To spread the shift current, the flops are clocked in four groups whose
clocks are staggered by one delay step each (about 3.2 ns at the fast
corner and 7.4 ns at the slow corner) while ``scan_en`` is high. Every chain
starts in group 0 and ends in group 3, with a lockup latch at every change
of group. ``scan_out`` is therefore launched 23.4 to 26.3 ns after the
``clk`` edge at the slow corner and 10.2 to 11.4 ns at fast (run
signoff-09). The groups' rising edges are at least 2 ns apart at both
corners. At the slow corner group 3's rising edges overlap group 0's
falling edges (Amur-ACQ scan, Shift timing).

A tester that drives every input 20 ns after the rising edge of ``clk`` and
strobes every output 42 ns after it meets the shift and capture budgets at
both corners, since outputs are valid only from 39.17 ns at slow.
``scan_en`` may change only while ``clk`` is stopped low, at least 5 ns
after the stopped period begins and at least 10 ns before the next rising
edge. The stopped period begins where the rising edge that would follow the
last pulse is left out, one period after that pulse's rising edge. The scan
note (Amur-ACQ scan, Shift timing) gives the figures behind these times.

The chain and group file is generated by ``make scan-chains`` into
``build/place/scan_chains.txt``, and later from the final database. It lists
every flop and lockup latch of each chain in shift order with its group, and
its format is described in the scan note (Amur-ACQ scan, Chain file). From
release 2.0 the hand-off carries the final stage's file as
``amur_acq_compact_scan_chains.txt``.

Memory BIST
-----------

Raising ``mbist_en`` (asynchronous, with ``test_mode`` low and ``clk`` at
122.88 MHz) aborts the engine and runs March C- on all 14 macros.
``mbist_done`` rises 10,255 cycles after ``mbist_en``, with ``mbist_fail``
valid, and both hold while ``mbist_en`` stays high. Both fall within 6 cycles
of the fall of ``mbist_en``. A new rise of ``mbist_en`` starts a new test
however soon it follows a fall (Amur-ACQ interface, Memory BIST). Register ``MBIST_MAP`` gives the failing
macros. The memories are left invalid, so the host must load the code
spectrum again after a BIST.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget
   * - ``smp_i``, ``smp_q``
     - func, mbist
     - input delay 50 ns on ``smp_clk``
   * - ``rpt_*``
     - func, mbist
     - output delay 3.7 ns on ``clk``
   * - ``reg_*``, ``rst_n``, ``smp_rst_n``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - func, mbist
     - asynchronous, 8 ns inside the block
   * - every pin
     - shift, capture
     - input and output delay 16 ns on ``clk``

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with
20 fF.

Hand-off views
--------------

From release 2.0 ``make handoff`` writes the views of the compact block under
its own cell name, ``amur_acq_compact`` (Release 2.0, Cell name). The views
are first written from the signed-off database of the final stage, under
the RTL top's name, into ``build/handoff-signed``. ``flow/handoff_rename.py``
then writes them into ``build/handoff`` with the name changed and nothing
else. Each Liberty view and each constraint file is written in a session
with its corner alone, because with several corners loaded a generated clock
and a timing model mix their delays, and the fast view then gets the slow
clock-to-output. From release 2.1 each is timed on its own corner's SPEF
(Parasitics).

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - content
   * - GDS
     - ``amur_acq_compact.gds``
     - the layout with the kit SRAMs merged, the same file that DRC and LVS
       judge, with its top cell renamed
   * - DEF
     - ``amur_acq_compact.def``
     - the routed layout of the final stage
   * - LEF
     - ``amur_acq_compact.lef``
     - outline, signal pins, supply pins on the taps and obstructions
   * - Liberty
     - ``amur_acq_compact_slow.lib``, ``amur_acq_compact_typical.lib``,
       ``amur_acq_compact_fast.lib``
     - timing model of the block in func mode at each corner
   * - netlist
     - ``amur_acq_compact.v``
     - final Verilog netlist with scan, lockup latches and the clock tree
   * - SPEF
     - ``amur_acq_compact.spef``, ``amur_acq_compact_slow.spef``,
       ``amur_acq_compact_fast.spef``
     - parasitics of the final wiring at nominal, maximum and minimum RC,
       see Parasitics
   * - SDC
     - ``constraints/amur_acq_compact_MODE_CORNER.sdc``
     - constraints of func, shift, capture and mbist at each corner
   * - spare map
     - ``amur_acq_compact_spares.csv``
     - every spare cell with its place, group and net, and each spare flop's
       clock gate and the phases in which that gate opens, see Spare cells
   * - chain file
     - ``amur_acq_compact_scan_chains.txt``
     - every flop and lockup latch of each chain in shift order, with its
       group, see Test

No database is handed off. The layout tool's database holds the design's
name inside it, where a text rename cannot reach, and OpenROAD does not read
it, so a chip flow takes the DEF.

The hand-offs of releases 1.x are kept at their commits. Their files are
named ``amur_acq.*``, with the database ``amur_acq.odb`` among them and the
nominal SPEF alone. Release 1.4's, at commit 4db7963 (run release-06), also
holds the mask list of the fix. Neither the database nor the mask list is
handed off from the main line.

The GDS merge reads the five SRAM layouts of the kit into one library, where
cells of the same name are joined. Every macro keeps exactly the kit's
geometry, but the two two-port macros each carry 256 labels
(``B_BLC_SEL``, ``B_BLT_SEL`` on Metal2) from the other's version of a shared
cell, and some shared cells hold equal vias twice under two names.

Parasitics
~~~~~~~~~~

The three SPEFs hold one extraction of the final wiring, made with the
extraction rules of the OpenROAD flow's ihp-sg13g2 platform
(``rcx_patterns.rules``) and the kit's via resistance.
``amur_acq_compact.spef`` is at nominal RC. ``amur_acq_compact_slow.spef``
(maximum RC, for the slow corner) and ``amur_acq_compact_fast.spef``
(minimum RC, for the fast corner) are the same extraction with its
capacitance scaled by 1.12 and 0.88 in the ``*C_UNIT`` line and its
resistance unchanged, as the final stage writes them. A chip team that times
the block flat from its netlist reads the SPEF of each corner.

From release 2.1 every timing view is timed on the SPEF of its corner, as
sign-off times the corners:

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty view and constraint files
     - SPEF
   * - slow (1.08 V, 125 C)
     - ``amur_acq_compact_slow.lib``, ``constraints/*_slow.sdc``
     - ``amur_acq_compact_slow.spef``, maximum RC
   * - typical (1.2 V, 25 C)
     - ``amur_acq_compact_typical.lib``, ``constraints/*_typical.sdc``
     - ``amur_acq_compact.spef``, nominal RC
   * - fast (1.32 V, -40 C)
     - ``amur_acq_compact_fast.lib``, ``constraints/*_fast.sdc``
     - ``amur_acq_compact_fast.spef``, minimum RC

Release 2.0 timed all of them on the nominal SPEF (Release 2.1).

Abstract
~~~~~~~~

Every layer from Metal1 to TopMetal1 is closed over the whole die, and
opened only around each pin by the layer's least spacing (0.21 um on Metal3
and Metal4, 1.64 um on TopMetal1). Nothing lies on TopMetal2. The signal
pins are those of the DEF, on the edges and layers of the release's pin
table (Release 2.0, Outline and pins), with their antenna data.

The supply pins are the areas where the chip's TopMetal2 taps land: one
shape on TopMetal1 at each tap of the release's tap table (Supplies of
release 2.0), the strap's width (20 um) wide and 10 um deep from the die
edge. The other parts of the straps are obstructions, so the chip joins the
block only at these twelve shapes.

Timing model
~~~~~~~~~~~~

The models are written in func mode from the netlist and the parasitics of
their corner, with no driving cell, derate or clock uncertainty, which the
chip adds. A driving cell on ``clk`` would otherwise be counted into every
arc.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
   * - ``clk``, ``smp_clk``
     - clock pins, with the clock tree's insertion delay and pulse width
   * - ``smp_i``, ``smp_q``
     - setup and hold to the rising ``smp_clk``
   * - ``rpt_*``
     - clock to output from the rising ``clk``, an early and a late arc
   * - ``reg_*``, ``rst_n``, ``smp_rst_n``, ``mbist_*``
     - none, the pins are asynchronous
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - none, since they are static or carry nothing in func

The early arc of each report output stands in the group with
``sdf_cond : "1'b1"``, the late one in the group without it. A timer that
takes the smaller of two arcs for hold and the larger for setup reads both
correctly. Inside the block the asynchronous pins keep their bound of 8 ns
from the port budgets, and the chip bounds its own side of them.

Constraints
~~~~~~~~~~~

Each constraint file is the sign-off constraints of one mode as the timer
held them at one corner on that corner's SPEF, written out with every object
by name. It sources nothing and needs no procedure of the sign-off command.
The port budgets keep ``-reference_pin`` on the register that the sign-off
constraints take as nearest the mean clock arrival. From release 2.1 the
files are written in OpenROAD, the timer of sign-off, so that this is the
register that sign-off's own procedure takes on the same parasitics; the
files of release 2.0 named the register that the layout tool's copy of the
procedure takes, another one in all 12 files (run handoff-02). The
head of each file names the register and gives its early and late arrival
at the corner.

Timers read a reference pin in one of two ways, and the files do not
decide it:

* OpenSTA, the timer of sign-off and of OpenROAD, takes the register's late
  arrival for setup and its early arrival for hold, with no credit for the
  clock path that the register shares with the port's own register. It
  reaches the sign-off constraints' figures exactly (Checks).
* A timer that takes the early arrival for setup and the late one for hold,
  and credits the shared clock path, as the layout tool does, reads less
  slack on the ports. This is the conservative reading, and the one to take
  where the two differ. On the 2.1 files it takes 0.41 ns of setup from the
  shift outputs at the slow corner, the worst setup path of that mode
  (5.600 against 6.007 ns). Every worst slack of every mode and corner stays
  positive in both readings (run handoff-02).

Plain delays on the clock shifted by the head's figures are pessimistic,
because they lose the credit for the clock path that the register shares
with the port's own register (0.73 ns of hold on the shift outputs at the
slow corner at release 1.0, run handoff-01).

Checks
~~~~~~

``make handoff-check`` reads every view back and fails on any miss, and
``make handoff-bad`` shows that each check fails on bad copies of its view,
24 in all (Own checks, Hand-off views).

* Names: every view equals the signed-off view that it was renamed from,
  but for the cell name on the lines of its format that carry it, and the
  folder holds no other file (design-review finding R5-5).
* The GDS has the one top cell ``amur_acq_compact`` over the DEF's die, and
  every SRAM in it has the kit's geometry on every layer. The netlist holds
  the one module ``amur_acq_compact``, every flop is a scan flop, and its
  flops, lockup latches and macros match the DEF's. The three SPEFs are of
  the design ``amur_acq_compact``.
* The LEF is read with the kit's technology LEF in a fresh OpenROAD session
  and placed once in an empty die. Its size and signal pins must equal the
  DEF's, each pin must lie on its edge and layer and outside every
  obstruction, and each supply pin must carry one tap of ``[power]`` in the
  sign-off configuration.
* Each Liberty view must read without warnings, hold every port in its class
  of the table above, and agree with the block's own port timing at its
  corner, on that corner's SPEF, within 30 ps or 1%.
* Each constraint file is read in a fresh OpenROAD session on the hand-off
  netlist and the SPEF of its corner. It must name nothing outside itself,
  match every object, count each clock's port budgets from the register that
  the sign-off constraints take in the same session, and give the worst
  setup and hold slacks of the sign-off constraints, computed the same way,
  within 1%.
* The spare map must list exactly the spare cells of the DEF, each with the
  DEF's cell, place, orientation and net. Each spare flop must name the clock
  gate that its clock net traces back to in the layout, and that gate's
  phases. Every output of a spare must be open.
* Layout: the GDS, DEF, netlist, LEF, the three SPEFs, the spare map and the
  chain file must equal release 2.2's, by the SHA-256 of each file in
  ``runs/handoff-2.2-layout.sha256`` (the GDS with its date records set to
  zero, since the hand-off step writes the renamed GDS anew).

Release 1.4's hand-off also compared its LEF pin by pin with release 1.3's
and checked the mask list for changes outside Metal1 to Metal5 and Via1 to
Via4. Both checks left the main line with the fix's flow.

Spare cells and metal-only fixes
--------------------------------

Groups of spare cells are placed with the floorplan, before any logic, and
are fixed. A late fix can then be made in the metal layers alone, with the
cells and the layers below Metal1 left as they are. The groups are spread so
that every standard cell lies within 300 um (Manhattan) of the centre of a
group. The final layout of release 1.3 (run signoff-07) has 63
groups (1,260 cells), and its farthest standard cell lies 289.4 um from the
nearest group centre. Release 2.0 has 49 groups (980 cells) on its own rows.

Each group ``gNN`` (numbered from south-west to north-east) spans two rows
and contains the same 20 cells, named ``spare_gNN_CELL``:

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - use
   * - ``sdfrbpq_0``, ``sdfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
     - scan flop with reset
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - gates
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - inverters
   * - ``mux2``, ``a21oi``, ``o21ai``, ``xor2``
     - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``
     - gates
   * - ``buf``
     - ``sg13g2_buf_4``
     - strong buffer, hold repair
   * - ``dlygate``
     - ``sg13g2_dlygate4sd3_1``
     - hold repair
   * - ``antenna_0``, ``antenna_1``
     - ``sg13g2_antennanp``
     - antenna diodes, pin ``A`` open
   * - ``tielo_0`` to ``tielo_3``
     - ``sg13g2_tielo``
     - tie-low cells of the group's inputs

Every data, scan and reset input of a group is held low by one of the
group's own tie cells, each with at most 8 loads, and every output is open.
The spare flops are therefore held in reset. They are scan flops, but they
sit on no scan chain. Each spare flop's clock pin is on a leaf net of the
unit clock gate that clocks the register nearest its group, so it arrives
with that gate's registers and in that gate's shift group.

``make handoff`` writes the spare map
``build/handoff/amur_acq_compact_spares.csv`` from the final DEF and the
placement's record of each group's clock gate. Its first line names the
generator, the second holds the column names, and every other line is one
spare cell:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name
   * - ``cell``
     - kit cell
   * - ``x_um``, ``y_um``
     - lower-left corner as placed, um
   * - ``orientation``
     - DEF orientation, ``N`` or ``FS``
   * - ``group``
     - ``g00``, ``g01``, ...
   * - ``net``
     - clock net of a spare flop, tie net of a tie cell, empty otherwise
   * - ``clock_gate``
     - for a spare flop, the instance of its clock gate's kit cell (the
       gate's name in the RTL with ``.u_cell``), empty otherwise
   * - ``gate_phases``
     - the phases in which that gate can open, separated by spaces, from
       ``idle``, ``capture``, ``transform``, ``search``, ``bist`` and
       ``shift``; empty for a spare that is no flop

The two gate columns are new in release 2.0 (design-review finding R5-3).
Release 1.4's map had a ``use`` column instead, with the fix's use of each
spare that it took. The phases are those of the engine's operation: idle,
the snapshot capture, the transform, the search, the memory test and scan
shift. They are taken from each gate's enable in the RTL and give where
the gate can open, not where it was seen to. Every gate is also open while a
reset is held, which is no phase and is left out. Every gate but the SRAM
gates has ``scan_en`` on its test enable and so is open in shift.

.. list-table::
   :header-rows: 1

   * - clock gates, as named in the RTL
     - phases
     - opened by
   * - ``u_capture_gate``, ``u_control_gate``, ``u_mbist_gate``,
       ``u_port_gate``
     - all
     - enable tied high
   * - ``u_regs.u_list_gate``, ``u_regs.u_read_gate``
     - all
     - a host transfer
   * - ``u_fft_gate``, ``u_fft_east_gate``
     - transform, search, bist, shift
     - a transform, a search state or the engine abort
   * - ``u_fft.u_datapath_gate``, ``u_fft.u_east_datapath_gate``
     - transform, shift
     - the butterflies, CORDICs and write pipeline of a transform
   * - ``u_specmul_gate``
     - idle, search, bist, shift
     - the search, or a code write, which is refused while the engine runs
   * - ``u_specmul.u_tag_gate``
     - search, shift
     - the start of a frame
   * - ``u_ifft_gate``, ``u_ifft_middle_gate``, ``u_ifft_late_gate``,
       ``u_peak_gate``
     - search, bist, shift
     - a search state, the flush, the engine abort and the abort hold
   * - ``u_ifft.u_tag_gate``
     - search, shift
     - a frame entering, or the last input position of a frame
   * - ``u_ifft.g_stage[k].g_flops.u_delay.u_clock_gate``
     - search, shift
     - a frame in flight in the inverse pipeline
   * - ``u_peak.u_tag_gate``, ``u_peak.u_pipeline_gate``,
       ``u_peak.u_report_gate``
     - search, shift
     - a valid or the last output of a frame, or a report load
   * - ``u_peak.u_list_gate``
     - search, bist, shift
     - an insert into the list, or its clear on the peak abort
   * - ``u_regs.u_report_gate``
     - search, shift
     - a report
   * - ``u_ctrl.u_frame_gate``
     - capture, transform, search, bist, shift
     - the end of a capture, the start and end of a transform, a frame load,
       the engine abort and the abort hold
   * - ``u_ctrl.u_next_hyp.u_search_gate``
     - transform, search, shift
     - the list load as the transform ends, then each take and its settling
   * - ``u_capture.u_stamp_gate``
     - capture, shift
     - word 0 or 1,023 of a capture
   * - ``u_capture.buffer0.u_read_gate``, ``u_capture.buffer1.u_read_gate``
     - transform, bist, shift
     - a buffer read, in stage 0 of a transform or in BIST
   * - ``u_mbist.u_sequencer_gate``
     - bist, shift
     - a sequencer state other than idle, or a start
   * - every ``u_collar_gate``, and the ``u_collar_read_gate`` of each
       inverse delay memory
     - bist, shift
     - a change of a collar register, or a BIST read
   * - the SRAM gates (``u_clock_gate`` of each SRAM wrapper)
     - idle, capture, transform, search, bist
     - every phase but shift, so that scan never writes a macro

A fix takes the nearest group that has the cell it needs. The cell's inputs
are moved from the tie net to the logic, and its output is wired to the
logic. Inputs that the fix does not use stay on the tie. A spare flop is
already clocked and needs no clock wiring, but note that it is clocked only
while its gate is enabled, in the phases of its map row. Its ``RESET_B`` must be moved from the tie to the
reset of the logic it joins. The flop is then stitched into a chain among
the flops of its own shift group, with ``SCD`` from the previous flop's
``Q``, its ``Q`` to the next flop's ``SCD`` and ``SCE`` on the scan enable.
Otherwise it is left off the chains and listed as a loss of scan coverage.
A fix that needs the flop on another clock moves ``CLK`` to a leaf net of
that clock, and the clock skew must then be checked again.

A fix may change Metal1 to TopMetal1 and the vias between them (Via1 to
TopVia1). It must leave every cell, its place and orientation, the fill and
every layer below Metal1 unchanged, and it draws nothing on TopMetal2.

An antenna violation of a fix is repaired in the same layers. The wire can
jump to a higher metal near the gate input, so that the long wire on the
lower layer is not yet joined to the gate when that layer is etched.
Otherwise a spare diode (``antenna_0`` or ``antenna_1`` of the nearest group)
is joined to the net through the violating layer or those below it. Hold is
repaired with the delay cell (``dlygate``) or the buffer (``buf``) of a group
near the capturing flop, put in the data path ahead of it.

``scripts/check_spares.py`` checks the spares of a layout against the
floorplan. Every group must be whole, every spare fixed at its place with its
cell, its inputs on its own group's ties and its outputs and diodes open, and
every spare flop on a leaf net of its recorded gate, in that gate's shift
group. It also prints the largest distance from a standard cell to its
nearest group and fails above 300 um. At release 1.4 the check was also
given the fix's list of used spares (``--used``). Those were reported apart
with their new use and had to be connected, at their place and with their
cell, and every other spare had to pass as before.

Release 1.4
-----------

Release 1.4 is a metal-only fix of release 1.3. From release 1.4 a ``CTRL``
write that sets ``RUN`` while ``STATUS.CODE_VALID`` is low is acknowledged
and not performed, and sets the new sticky ``STATUS.RUN_REFUSED`` (bit 11).
A memory BIST clears ``RUN``. The host must therefore write the code
spectrum after every ``rst_n`` and every BIST before it sets ``RUN``, which a
host that runs against a valid code already does. The interface lists the
outcomes.

Every cell, its place and orientation, the fill cells and every layer below
Metal1 are those of release 1.3, as are the pins, the outline, TopMetal1 and
TopVia1. The masks that change are Metal2 to Metal5 and Via1 to Via4; Metal1
changes only under cell pins, where the drawn mask is the same. Release
1.4's hand-off, written at commit 4db7963 (run release-06), holds the
comparison of the two GDS files (``amur_acq_masks.txt``) with each layer's
area of difference (run eco-01).

The fix uses eleven spares of groups g52 and g60, marked in the ``use``
column of release 1.4's spare map. The flop ``spare_g60_sdfrbpq_0`` is now the register
``u_regs.run_refused$_DFFE_PP0P_`` at the same place, and the netlist, DEF
and SPEF name it so. The old inverter of ``RUN``'s next state
(``_077573_``) stays in place with its output open.

The LEF is equal to release 1.3's. The chip team times again with the new
netlist and SPEF: the fix changes 31 nets around the register unit, one of
which (``memories_invalid``) reaches the BIST sequencer and one
(``u_ifft.g_stage[0].g_ram.u_delay.u_collar.compare_b``) a BIST collar of
the inverse transform's delay memory. The Liberty views change in no arc,
since the register port's paths are bounded by ``set_max_delay`` and the
report port is untouched, but they are written again from the fix's
netlist. The test program loads chains of 1,627 flops, and its chain file
comes from the fix's database: chain 7 has the flag at position 119, after
the collar flop ``compare_b`` (118) and ahead of ``fail``, which moves from
119 to 120 with every later flop of the chain.


Release 2.0
-----------

Release 2.0 is the block of release 1.4 laid out again in a smaller outline,
as the cell ``amur_acq_compact``. Its ports, registers, report timing,
clocks, resets, modes, port budgets and BIST are those of release 1.4 as
given above, ``STATUS.RUN_REFUSED`` included. Its outline, pins, supply taps
and parasitics are new, so it is not a drop-in for a release 1.x block. The
chip must place, supply and time it again from its own views.

Cell name
~~~~~~~~~

Every hand-off view names the cell ``amur_acq_compact``: the LEF macro, the
Liberty cell, the GDS top cell, the netlist module, the design of the DEF
and of each SPEF, and the ``current_design`` of each constraint file. The
files are named ``amur_acq_compact.*`` after it. The RTL top module stays
``amur_acq``, and the hand-off renames the views (Hand-off views). Its check
compares each renamed view with the view before the rename and fails on any
other difference.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3,223.20 by 1,610.28 um (5.190 mm²), with its long side west to
east and its origin at the lower-left corner. As before, the block uses every
routing layer up to TopMetal1 and leaves TopMetal2 to the chip, under the
rule TM2.bR of Supplies. Each edge keeps the pin order of release 1.x, with
the pins spread over the span below, which gives their centres as placed:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span, um
   * - north
     - Metal4
     - ``rst_n``, ``reg_req``, ``reg_wr``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x = 1,524.48 to 1,680.96
   * - north
     - Metal4
     - ``clk``
     - x = 1,611.84, the centre of the edge
   * - east
     - Metal3
     - ``rpt_valid``, ``rpt_hyp``, ``rpt_best_mag``, ``rpt_best_phase``,
       ``rpt_second_mag``, ``rpt_second_phase``, ``rpt_exp``
     - y = 948.78 to 1,363.74
   * - west
     - Metal3
     - ``smp_clk``, ``smp_rst_n``, ``smp_i[1:0]``, ``smp_q[1:0]``
     - y = 217.98 to 245.28
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - x = 1,680.00 to 3,156.48
   * - north to south
     - TopMetal1
     - ``VDD``, ``VSS``
     - 64 straps, see Supplies of release 2.0

The register port and ``clk`` still enter at the centre of the north edge,
and the test pins on the south edge. The report pins now lie on the upper
half of the east edge and the sample pins near the south end of the west
edge.

Supplies of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The supply network ends in 64 TopMetal1 straps, 20 um wide, from die edge to
die edge, centred at x = 26.6 + 50 n um, with ``VSS`` for even ``n`` and
``VDD`` for odd ``n``. The chip feeds each rail through six TopMetal2 taps,
three over the north edge and three over the south edge:

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres x, um
     - tap centres y, um
   * - ``VDD``
     - 576.6, 1,576.6, 2,676.6
     - 5.00 and 1,605.28
   * - ``VSS``
     - 526.6, 1,626.6, 2,726.6
     - 5.00 and 1,605.28

The LEF's supply pins are the TopMetal1 shapes under these twelve taps, as in
Abstract. The block's share of the static IR drop is that of Supplies.

Changes from release 1.x
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.1 to 1.4
     - release 2.0
   * - cell name and hand-off files
     - ``amur_acq``, ``amur_acq.*``
     - ``amur_acq_compact``, ``amur_acq_compact.*``
   * - routed database
     - handed off
     - not handed off, the DEF stands for it
   * - chain file
     - not among the hand-off views
     - in the hand-off
   * - die, um
     - 3,538.08 by 1,769.04
     - 3,223.20 by 1,610.28
   * - LEF
     - outline, pins and supply pins of Outline and pins
     - new outline, pins and supply pins
   * - register port, x, um
     - 1,599.06 to 1,939.22, ``clk`` at 1,769.04
     - 1,524.48 to 1,680.96, ``clk`` at 1,611.84
   * - report pins, y, um
     - 145.75 to 411.70
     - 948.78 to 1,363.74
   * - sample pins, y, um
     - 1,274.53 to 1,540.49
     - 217.98 to 245.28
   * - test pins, x, um
     - 1,065.26 to 1,769.04
     - 1,680.00 to 3,156.48
   * - TopMetal1 straps
     - 70, at x = 34.04 + 50 n um
     - 64, at x = 26.6 + 50 n um
   * - supply taps
     - see Supplies
     - see Supplies of release 2.0
   * - parasitics
     - one SPEF at nominal RC
     - nominal SPEF, with SPEFs at maximum RC for the slow corner and
       minimum RC for the fast corner beside it
   * - spare groups
     - 63 (1,260 cells)
     - 49 (980 cells)
   * - spare map
     - place, group and net of each spare, and in release 1.4 the fix's use
       of each spare that it took
     - place, group and net of each spare, and each spare flop's clock gate
       and the phases of operation in which that gate is open

The ports and their directions and widths, the registers and their
addresses, the clocks, the resets, the report timing in cycles, the four
modes and the port budgets stay those of release 1.4. So do the eight scan
chains of 1,627 flops and the chain file's format. Figures measured on a
layout, such as the ``scan_out`` launch times, the IR drop and the power, are
those of release 1.x in the sections above, and release 2.0 has its own from
its layout.

A spare flop of release 2.0 is clocked by a unit clock gate, as in release
1.3, and so clocks only while that gate is open. A fix that uses one must
check in the spare map that its gate is open in the phases where the fix
needs the flop.

Release 2.1
-----------

Release 2.1 corrects the timing views of release 2.0 and nothing else. The
GDS, DEF, netlist, LEF, the three SPEFs, the spare map and the chain file
are release 2.0's, byte for byte (the GDS but for its date records), and
the hand-off check holds them to release 2.0's by their SHA-256
(``runs/handoff-2.0-layout.sha256``). The RTL, the layout and the sign-off
of record are release 2.0's (signoff-08).

What changed in the views:

* Each Liberty view is written from the final netlist and its own corner's
  SPEF (Parasitics): slow on maximum RC, fast on minimum RC, typical on
  nominal RC. Release 2.0 wrote all three on the nominal SPEF.
* Each constraint file is held and written on its own corner's SPEF, in
  OpenROAD, and names the reference register that the sign-off constraints
  take there (Constraints). Release 2.0's were held on the nominal SPEF and
  named the register of the layout tool's copy of the procedure, in each of
  the twelve files another one than the sign-off constraints take on that
  SPEF.

A chip team that took release 2.0's views should take again all three
Liberty views but the typical one, which is unchanged, and all twelve
constraint files:

.. list-table::
   :header-rows: 1

   * - file
     - release 2.0 against release 2.1 (run handoff-02)
   * - ``amur_acq_compact_slow.lib``
     - clock-to-output of the report outputs up to 0.29 ns early (0.32 ns
       anywhere in a table), clock insertion up to 0.16 ns short, sample
       input setup 0.09 ns short: optimistic for setup
   * - ``amur_acq_compact_fast.lib``
     - clock-to-output up to 0.12 ns late (0.16 ns anywhere), sample input
       hold 0.033 ns short: hides hold misses at the top
   * - ``amur_acq_compact_typical.lib``
     - unchanged
   * - ``constraints/*_slow.sdc``, ``*_fast.sdc``
     - the six files of func, capture and mbist name other reference
       registers, shift's two the same ones; worst slacks move by up to 0.25 ns of
       setup (shift at slow, 6.260 on the nominal SPEF against 6.007 ns)
       and 0.012 ns of hold
   * - ``constraints/*_typical.sdc``
     - other reference registers in all four; shift setup 0.018 ns higher
       in 2.1, since release 2.0's register was not the sign-off
       constraints' one

The ports, pins, outline, supply taps, chains, spares and every figure of
release 2.0's layout stand. A chip team that times the block flat from the
netlist and the corner SPEFs, and not from the Liberty views, needs nothing
new.

Release 2.2
-----------

Release 2.2 changes the BIST controller and the func and mbist constraints,
and lays the block out again from synthesis in release 2.0's floorplan and
outline. Every view of the hand-off is new, so a chip team takes all of
them again: GDS, DEF, netlist, LEF, the three SPEFs, the three Liberty
views, the twelve constraint files, the spare map and the chain file. The
hand-off check holds the layout views of a rebuild to release 2.2's by
their SHA-256 (``runs/handoff-2.2-layout.sha256``). The sign-off of record
is signoff-09.

What changed for the chip:

* A rise of ``mbist_en`` while a stopped test winds down, up to nine cycles
  after the fall, starts a new test that ends with ``mbist_done``. Release
  2.1 lost such a rise and then waited with ``mbist_en`` high. A fall in the
  test's last cycles, more than three cycles before ``mbist_done``, ends the
  test without it.
* The func and mbist constraint files no longer hold the output of the BIST
  enable's synchronizer at a constant, so a timer at the top times the
  paths from it into the BIST controller in both modes. Release 2.1's
  files left those paths untimed.
* The pins, outline and supply taps are release 2.0's. The chain heads and
  tails are new, and chain 0 has one flop more (1,628).
* In shift the groups' rising edges stay at least 2 ns apart at both
  corners. At slow, group 3's rising edges overlap group 0's falling edges
  by 0.848 ns for the worst pair, which the requirement does not allow and
  which stands as a listed miss (Amur-ACQ scan, Shift timing).
