Own checks
==========

The sign-off command covers timing, the grid, DRC and LVS, but some targets
of Amur-ACQ are not among its checks. Each of these has a short script of
the project's own in ``scripts/``, which prints one ``PASS`` or ``FAIL`` line with its
figure and exits non-zero on a fail. A script that cannot run (a missing
layout, configuration or report, or a tool that stops early) also fails. The
layout scripts read the DEF in OpenROAD at one corner a session, with four
threads. They extract parasitics from a routed DEF with the platform's
nominal rules, read a SPEF where one is given, and estimate them from
placement otherwise. The line says which basis was used, and estimated
figures must not be taken as final. Note that one nominal extraction serves
every corner, where sign-off takes maximum RC at the slow corner and minimum
RC at the fast one, so a SPEF of each corner should be given where the route
stage writes them.

Every check was seen to fail on a bad input. These inputs are kept in
``tests/checks/`` or are made there from a good layout or from the RTL.

From release 2.0 the checks judge the compact layout, the level
``amur_acq_compact`` of ``signoff/amur_acq_compact.toml``, and ``make
signoff`` runs them on it. Release 2.0 adds or changes the checks under
Utilization, Floorplan, Crossing count and Hand-off views (the name check
and the spare map). On the build of the run of record signoff-08 every own
check passed, ``make handoff-check`` passed its six checks, ``make
handoff-bad`` saw each of them fail on its 20 bad inputs, ``make
clock-activity-bad`` on its seven and ``make utilization-bad`` on its one
(runs/release-07.rst).

Release 2.1 changes only the hand-off's timing views. The Liberty and
constraint checks time each view on the SPEF of its corner, the constraint
check also holds each file's reference registers to the sign-off
constraints', and a seventh check holds the layout views to release 2.0's
(Hand-off views). ``make handoff-check`` passes its seven checks and ``make
handoff-bad`` sees them fail on 24 bad inputs (runs/handoff-02.rst and
runs/release-08.rst).

Release 2.2 adds the BIST restart bench (BIST restart), holds the
stagger's rising edges against the falling ones, with the slow corner's
miss listed (Shift stagger), and holds the layout views of a rebuild to
release 2.2's manifest (Hand-off views). On the clean clones of run
release-09 every own check passed but the stagger check, which is OPEN on
its listed miss, ``make handoff-check`` passed its seven checks and ``make
handoff-bad`` saw them fail on 24 bad inputs (runs/release-09.rst).

The checks of the release 1.4 metal-only fix ran at commit 4db7963 and left
the main line with the fix's flow. Their scripts stay in ``eco/``. Their sections (the used spares under
Spare cells, and the three sections from Mask comparison on) keep their
results as the record of that commit (runs eco-01 and release-06).

Shift stagger
-------------

``scripts/check_stagger.py`` times the layout in shift mode at the slow and
the fast corner. The clock network is traced forward from each group root
(the mux of ``u_stagger.g_root[g]``) through buffers, muxes and clock gates
to the flops, and the arrival of the rising ``clk`` edge is read at each flop
clock pin, early and late.

* The mean late arrival of group ``g + 1`` must be at least 2 ns after that
  of group ``g``.
* The earliest flop of group ``g + 1`` (early arrival) must be at least 2 ns
  after the latest flop of group ``g`` (late arrival). Both groups share the
  clock path up to the tap that feeds group ``g``'s root, so the difference
  between the late and early arrival at that tap is given back, as the timer
  does for the common path of a launch and capture clock.
* At the fast corner, the late arrivals within a group must lie within
  0.15 ns.
* Every rising edge of one group must lie at least 2 ns from every falling
  edge of another, at both corners, on the 40 ns shift period's circle. The
  window of an edge runs from the group's earliest early arrival to its
  latest late one. The common path carries a rising edge for one group and
  a falling edge for the other, so no common-path credit is given.

Latches and macros are left out. Group 3 against group 0 is not a
neighbouring pair for the rising edges and is left to shift timing.

The rise-to-fall spacing is not met at the slow corner (Amur-ACQ
specification, Falling edges). The miss stands in ``signoff/pending`` under
the key ``stagger``. With that row listed and every other bar met, the
check prints an ``OPEN`` line with its figures and exits 0. With the row
listed and the spacing met it fails, so that the row is taken out.

Bad inputs: ``short_delay_step.tcl`` copies a layout with the third delay
step cut to three of its twelve cells. On the twelve-cell layout the mean
offset from group 1 to group 2 then fell from 3.04 ns to 0.75 ns at the fast
corner (worst pair 0.45 ns), and the check failed. ``make stagger-bad`` runs
the check on the final layout with an empty pending list, and it fails on
the slow rise-to-fall spacing.

BIST restart
------------

``tests/checks/mbist_restart_tb.sv`` drives the block at its pins: a whole
memory test, then tests whose ``mbist_en`` falls early in the test, in the
March elements, and 11, 8, 4 and 1 cycles before ``mbist_done`` would rise,
each followed by a rise 1 to 10 cycles later. The whole test from idle must
give ``mbist_done`` 10,255 cycles after the rise of ``mbist_en``, the figure
of the interface's Memory BIST section, neither more nor less. Every second
rise must start a whole test, whose ``mbist_done`` comes 10,255 to 10,264
cycles after it (the stopped test's wind-down of up to nine cycles, then a
whole test), and a ``mbist_done`` still high from the test before must fall
first. It runs on the RTL (``make mbist-restart``, in CI) and on the final
netlist with the kit's cell models (``make mbist-restart-final``, an own
check of ``make signoff``). With ``+quick`` it runs the whole test and two
restarts, as a further bench of the sign-off command's function checks, so
that its mutants check sees the test's length and the kept start. The BIST
unit bench stops a test in ``ENTRY``, ``MARCH``, ``EXIT`` and ``SETTLE``
and raises the enable again 1 to 10 cycles later in each; it checks the
length of a test only within a window (10,201 to 10,399 cycles for a
test from idle).

Bad inputs: ``make mbist-restart-bad`` runs the bench on two RTL copies.
On one the controller takes a rise only in its own cycle
(``start_request`` dropped), and the bench fails with no ``mbist_done``
after the first restart. On the other the entry phase lasts one cycle
longer (``tests/checks/mbist_long_entry.py``), and the bench fails on the
whole test, whose ``mbist_done`` comes 10,256 cycles after the rise.
``make unit-bad`` builds the unit bench on the first of these copies and on
one whose ``EXIT`` keeps no stop; each fails on its own line.

Clock-path slew
---------------

``scripts/check_clock_slew.py`` reads the constraints in every mode. Every
``set_max_transition`` that they run is recorded on its way to the timer, and
the files are also searched for the command with ``-clock_path``. Where no
mode sets a clock-path limit, and no file contains one, the check passes and
says so. Otherwise the slew of every pin of each limited clock's network
(ports, buffers, delay cells, muxes, clock gates and clock pins) is read at
the slow, typical and fast corners in that mode, and every pin over its limit
is listed.

Bad input: ``clock_slew_limit.sdc`` adds a limit of 0.05 ns on every clock to
the constraints, which no pin meets.

TopMetal2
---------

TopMetal2 belongs to the chip. ``scripts/check_topmetal2.py`` reads the
kit's KLayout layer map and fails unless it gives TopMetal2 as 134/0 with
pins on 134/2. The final DEF is read through that map, and every shape on a
TopMetal2 or TopVia2 layer, in the DEF or in the GDS, fails the check. So
does a DEF line outside its track statements that names either layer.

The check also measures the kit's recommended rule TM2.bR on the drawn TopMetal2 of
both layouts: two lines less than 5 um apart, where one is wider than 5 um
and they face each other for more than 50 um. The wide parts are what is
left after shrinking and growing by 2.5 um. A pair counts where one of its
two facing edges lies on a wide part, and the run is taken along the whole
facing edges, so a narrow line beside a short wide stub can be counted too.
With no TopMetal2 the measure finds nothing, but it still runs.

Bad input: ``topmetal2_inputs.py`` writes a GDS with two lines 10 um wide,
200 um long and 4 um apart, and a copy of a DEF with the same two lines as
power stripes. Both fail, on the shapes and on TM2.bR (4.0 um). Lines 6 um
apart, or two lines 3 um wide, give no TM2.bR place.

Utilization
-----------

``scripts/check_utilization.py`` divides the LEF area of every placed
standard cell and macro by the core, which is the bounding box of the rows.
Fill and decap cells are left out. It runs on the final layout as an own
check of ``make signoff``.

The compact outline of release 2.0 is fixed in the flow settings and is no
longer sized from a target, so the check now bounds what the fixed core
holds:

.. list-table::
   :header-rows: 1

   * - release
     - lowest
     - target
     - highest
   * - 1.x
     - 50%
     - 52%, the outline frozen for it
     - 54%
   * - 2.0
     - 64%
     - 65%
     - 67%

The bounds of release 2.0 are those of the specification (Amur-ACQ
specification, Release 2.0 compact outline). The floorplan check holds the
planned figure, with the scan and tree allowances, within 2 points of the
same 65% target (``CORE_UTILIZATION`` and ``UTILIZATION_TOLERANCE`` of the
flow settings), and this one holds what was built.

Bad input: ``make utilization-bad`` (``--bad FOLDER``) writes a copy of the
final DEF without any kit standard cell and runs the check on it, and passes
only when that run fails. Release 1.x used ``wide_rows.py``, which copies a
DEF with rows a fifth longer, and it stays in ``tests/checks/``.

Floorplan
---------

``scripts/check_floorplan.py`` holds a placed DEF to the floorplan: planned
utilization, legal macros in their rows and orientations, keep-outs, pin
sides, routing layers and, with ``--scan``, the chains. CI runs it on the
placed design, and ``tests/floorplan/bad_inputs.py`` runs it on nine faulty
copies of that DEF, each of which must fail on its own line. Release 2.0
changes two things:

* The sample pins (``smp_*``) must lie on the west edge beside the south
  channel, between the top of the south row and the bottom of band row B,
  since the capture buffers now sit in the south row and face that channel.
  Release 1.x held them beside the north channel.
* The floorplan now places every signal pin at a fixed point in the pin
  order of release 1.x, and the DEF gives those pins as ``FIXED``. The check
  read both ``PLACED`` and ``FIXED`` already, and the bad input that moves
  ``smp_i[0]`` to the east edge now takes either status too.

Crossing count
--------------

``scripts/crossing_count.py`` is a design aid and gives no verdict. It reads
a placed or routed DEF with the macro LEFs (``--lef``, once a file), groups
the macros into rows, and for each row prints its gaps, the tracks that the
gaps leave on Metal2 and Metal4 and those that TopMetal1 leaves over the
macros between the supply straps, and the count of nets with pins on both
sides of the row. The nets are listed by the pair of units that they join,
where the forward transform and the inverse pipeline are split by bank and
stage and the capture unit by buffer. A cell whose name gives no unit takes
the unit of most of its neighbours on nets of up to 40 cells. The script
then counts each unit's cells in each channel and row, which shows a unit
that has spread across a band row. ``--json`` writes the same figures to a
file.

The track counts take the flow's routing adjustments (0.65 on Metal2, 0.15
on Metal4 and TopMetal1), copied into the script. The core margins (9.6 um
in x and 3.78 um in y, the same in every release) are fixed in the script
and must follow the floorplan if it ever changes them.

The count judged the arrangements of the compact floorplan beside the global
route (run place-compact-01). In the first arrangement it showed units
spread across the band rows, which led to the placement regions of
``flow/unit_regions.py``. These hold each unit's cells to its channel in
global placement and are taken off before legalization. A DEF that does not
parse, or holds no component or net, makes the script fail.

Spare cells
-----------

``scripts/check_spares.py`` holds the spares of a layout to the floorplan's
record of them (``build/floorplan/spares.json``) and to the gates that the
place stage chose for their clocks (``build/place/spare_clocks.txt``).
Every group must be whole, with nothing else named ``spare_*``. Every spare
must be fixed at its floorplan place and orientation with its cell
unchanged. Its data, scan and reset inputs must sit on its own group's tie
nets, each tie with at most 8 loads, all of them spares of that group, and
its outputs and the diodes' pins must be open. Each spare flop's clock must
be on a leaf net, one that drives clock pins alone, whose driver chain
reaches the recorded gate in the recorded shift group. The figure is the
largest Manhattan distance from a placed standard cell's centre to the
nearest group centre, which must be at most 300 um. With ``--placed`` it
reads the placed design, where a spare flop sits on its gate's output
itself.

The used spares are release 1.4's. A metal-only fix takes some of the
spares, and the fix's plan listed them in ``used_spares.csv`` (instance,
master, group, use and the name in the fixed layout), which the check reads
with ``--used``. The option stays in the script, but from release 2.0 no
target passes it. The used spares are then printed apart, one line each with
the name, cell, group and use, and with any inputs still on a tie. A used
spare must stay fixed with its cell, place and orientation, under its new
name where the fix renamed it, and every output must drive a net. None of
its inputs may stay on a tie except ``A0`` of a mux, and a used flop must
still be clocked from a leaf of its recorded gate. Every other spare is held
to the rules above, so an unlisted spare that drives a net fails, and so
does a listed spare that is missing or unused. At commit 4db7963, on the
layout of release 1.4 (``build/eco1/final/amur_acq.def``, with ``--used
build/eco1/plan/used_spares.csv``), the check passed with 11 used spares in
groups g52 and g60, two muxes among them with ``A0`` on a tie.

Bad inputs: ``make spares-bad`` writes six copies of the final DEF, each
with one fault (a moved spare, a missing spare, an output on a design net,
an input off its tie, a flop clocked from another gate, and a cell moved out
of reach). CI runs the same on the placed design. At release 1.4, with
``--used``, the six faults went into a group that the fix left alone, and
six faults of the fix followed: a used spare moved one site, a listed gate
put back on its ties with its output open, one input of a used gate back on
a tie, a used gate left out of the list, the used flop on another gate's
leaf, and the renamed flop under its old name.

Hand-off views
--------------

From release 2.0 ``make handoff`` writes the views in two steps. They are
written from the signed-off database under the RTL top's name into
``build/handoff-signed``, and ``flow/handoff_rename.py`` then writes them into
``build/handoff`` under the cell name ``amur_acq_compact`` (Amur-ACQ
integration notes, Hand-off views). ``make handoff-check`` runs seven checks
on the hand-off folder, and ``make handoff-bad``
(``scripts/handoff_bad_inputs.py``) runs each on bad copies of its view. It
passes only when every copy fails with its expected line.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - bad inputs
   * - names, only the cell name changed (R5-5)
     - ``check_handoff_names.py``
     - 7
   * - GDS, netlist and SPEF files
     - ``check_handoff_files.py``
     - 1, an SRAM cell emptied
   * - LEF
     - ``check_handoff_lef.py``
     - 1, ``rpt_valid`` moved 5 um north
   * - Liberty, each view against the block on its corner's SPEF
     - ``check_handoff_liberty.py``
     - 3, the fast view with the slow view's tables, a setup arc on
       ``rst_n``, and the slow view written on the nominal SPEF as release
       2.0 wrote it
   * - constraints, on each corner's SPEF
     - ``check_handoff_sdc.py``
     - 5, a sourced file, an unknown pin, ``clk`` 5% slower, a driven net
       missing from the slow SPEF, and the shift file at slow counted from
       another register of ``clk``
   * - spare map
     - ``check_handoff_spares.py``
     - 5
   * - layout views equal to release 2.0's
     - ``check_handoff_layout.py``
     - 2, a DEF component a site west and a GDS shape 0.1 um east
   * - every check
     - ``handoff_bad_inputs.py``
     - 24

The release 1.4 comparisons of the LEF with release 1.3's and of the masks
left with the fix's flow.

Name check
~~~~~~~~~~

The rename changes the design's name on a fixed set of lines of each format
and copies every other line as it is. It fails when a view holds another
count of them:

.. list-table::
   :header-rows: 1

   * - view
     - source
     - name lines
   * - LEF
     - ``build/handoff-signed``
     - ``MACRO``, ``FOREIGN`` and ``END``, exactly 3
   * - Liberty, each corner
     - ``build/handoff-signed``
     - the library (which keeps its corner suffix) and the cell, exactly 2
   * - constraints, each mode and corner
     - ``build/handoff-signed/constraints``
     - ``current_design``, at most 1
   * - netlist
     - ``build/final``
     - the module, exactly 1
   * - DEF
     - ``build/final``
     - ``DESIGN``, exactly 1
   * - SPEF, nominal, slow and fast
     - ``build/final``
     - ``*DESIGN``, exactly 1
   * - GDS
     - ``build/gds``
     - the top cell
   * - spare map, chain file
     - ``build/handoff-signed``, ``build/final``
     - none, copied

``scripts/check_handoff_names.py`` reads every view of the hand-off folder
against its source. A text view must equal its source line by line, except
that each name line must differ in the name alone. No other line may name
``amur_acq`` as a word of its own (not inside a longer name or a path), the
two files must end together, and the count of renamed lines must be that of
the table. The GDS must hold one top cell, ``amur_acq_compact``, no cell
``amur_acq`` and the same child cells as its source. Its top is then named
back and the two layouts are compared shape by shape, with their labels and
instances. The folder must hold these views and no other file, so that no
stray copy under the old name goes out with them.

Bad inputs, each run with ``--kinds`` on its own view:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - expected line
   * - ``names_gds_shape_moved``
     - one shape of the top moved 0.1 um east in the renamed GDS
     - a shape only in the signed-off GDS
   * - ``names_gds_old_top``
     - the renamed GDS with its top named ``amur_acq`` again
     - not ``amur_acq_compact`` alone
   * - ``names_lef_pin_moved``
     - ``rpt_valid`` moved 5 um north in the renamed LEF
     - a line that differs from ``amur_acq.lef``
   * - ``names_netlist_master``
     - one ``sg13g2_nand2_1`` made ``sg13g2_nand2_2`` in the netlist
     - the line with ``sg13g2_nand2_2``
   * - ``names_spef_capacitance``
     - one capacitance of the slow SPEF 1.5 times larger
     - a line that differs from ``amur_acq_slow.spef``
   * - ``names_liberty_old_cell``
     - the fast view's cell named ``amur_acq``
     - still names ``amur_acq``
   * - ``names_sdc_old_design``
     - ``current_design amur_acq`` in the shift constraints at fast
     - still names ``amur_acq``

Spare map
~~~~~~~~~

From release 2.0 the map names the clock gate of each spare flop and the
phases of operation in which that gate can open, in two new columns,
``clock_gate`` and ``gate_phases``. The fix's ``use`` column of release 1.4
is gone. ``flow/handoff_spares.py`` takes the gate of each group from the
placement's record (``build/place/spare_clocks.txt``) and its phases from
one table of the RTL's gates and their enables (Amur-ACQ integration notes,
Spare cells and metal-only fixes). It fails on a flop whose gate is not in
that table.

``scripts/check_handoff_spares.py`` reads the map against the hand-off DEF:

* The first line names the generator, the header is that of the generator,
  every row parses (places to three decimals, phases from ``idle``,
  ``capture``, ``transform``, ``search``, ``bist`` and ``shift``) and no spare
  is listed twice.
* The map lists exactly the spares of the DEF, each with the DEF's cell,
  place, orientation, group and net.
* The gate of each flop is both the one recorded for its group and the one
  that its clock net traces back to in the layout, and its phases are
  exactly those of the table for that gate. A spare that is no flop names
  no gate and no phase.
* Every output of a spare, tie cells aside, is open.

It also prints how many flops are clocked in the search.

Bad inputs: a flop 0.48 um (one site) west of its place, a ``nand2`` left
out of the map, a flop with another group's gate, a flop with its first
phase dropped, and a group that the map and the clock record both put on a
gate that the table does not know (``u_fft.u_spare_gate.u_cell``). Each must
fail on a line that names the spare or the gate.

Timing views on their corners' parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the Liberty check times the block flat at each corner on
that corner's hand-off SPEF (slow on ``amur_acq_compact_slow.spef``, fast on
``amur_acq_compact_fast.spef``, typical on the nominal one), and holds each
arc of the view to it within 30 ps or 1%. Its new bad input is the slow view
written on the nominal SPEF, as release 2.0 wrote it: ``make handoff-bad``
writes it with ``flow/handoff_liberty.tcl`` from a folder whose slow SPEF is
a link to the nominal one, and the check must fail on a report output's arc.

The constraint check reads each file and the sign-off constraints on the
SPEF of the file's corner, in one fresh OpenROAD session each. Beside the
worst slacks, it compares each clock's reference registers: the set of
``-reference_pin`` registers of the file's port delays must equal the
register that the sign-off's procedure took in the session of the sign-off
constraints, or it fails naming both. Its new bad input is the shift file at
slow with the reference moved to ``u_peak.rpt_valid$_DFF_PP0_/CLK``.
``--parasitics nominal`` times both on the nominal SPEF and ``--readings``
only prints the files' worst slacks and registers; ``make handoff-readings``
uses both for the run record, and neither judges anything.

Layout views
~~~~~~~~~~~~

``scripts/check_handoff_layout.py`` holds the GDS, DEF, netlist, LEF, the
three SPEFs, the spare map and the chain file of the hand-off to the SHA-256
of each in ``runs/handoff-2.2-layout.sha256``, which the same script wrote
with ``--write`` from the hand-off of a clean clone of release 2.2 (run
release-09). Release 2.1's check held the same views to release 2.0's
manifest, ``runs/handoff-2.0-layout.sha256``, which stays as its record.
The GDS is hashed with the dates of its library and cell records set to
zero, since the hand-off step writes the renamed GDS anew. A missing view, a
view left out of the manifest, a record cut short or a manifest line that
does not parse fails the check. Bad inputs: a DEF with one component 0.48 um
west and a GDS with one shape 0.1 um east.

Shift IR drop
-------------

``scripts/check_ir_drop.py`` takes the power sources of each rail from
``[power]`` of the sign-off configuration given with ``--config`` (six taps
a rail, three over each long edge) and runs ``analyze_power_grid`` on the
layout at the typical corner in shift mode. Every flop output is given an
activity of 0.5 on the 40 ns shift clock, and so are the inputs. The clock
network toggles at the clock's rate, and other nets take the rate that the
timer propagates. The worst static drop of each rail must be at most 2% of
1.2 V (24 mV).

Each source is a 10 um square at its point, at 1.2 V on ``VDD`` and 0 V on
``VSS``. The SRAMs draw what their Liberty gives with their clocks stopped.

Bad input: ``one_tap.toml`` feeds each rail at one tap. On a trial clock tree
the drop rose from 7.8 mV (``VDD``) and 10.5 mV (``VSS``) to 36.2 mV and
43.4 mV.

Report latency
--------------

``scripts/check_report_latency.py`` builds ``report_latency_tb.sv`` with the
RTL in Verilator and runs one snapshot with hypotheses 0, 1 and 2 and random
samples. The bench watches the last output of each reporting frame at the
inverse pipeline's output (``ifft_last`` with the tag's ``report`` bit, inside
the top) and ``rpt_valid`` at the port. Every report must come exactly 6
cycles after its frame's last output, every reporting frame must have its
report, and no report may come in the following 1,100 cycles (the drain
frame). The bench has no reach into a netlist, since it needs the top's
internal names.

Bad input: ``late_report.py`` copies the RTL with one more register before
``rpt_valid`` (and the RTL's own reference moved along, so its assertion
agrees). The check then reads 7 cycles for each report.

Four-state start
----------------

``four_state_tb.sv`` runs the netlist in the four-state simulator with the
kit's cell models and the kit's SRAM models (``FUNCTIONAL``), without
timing. Every flop starts unknown. Both resets are held for 500 ns from the
start with the clocks running. From their release on, ``reg_ack``,
``rpt_valid``, ``mbist_done`` and ``mbist_fail`` are sampled on every
falling clock edge and must never be unknown. The bench writes a hypothesis
register and reads it back, reads ``ID`` and ``STATUS``, writes one code
word so that ``RUN`` is not refused, sets ``RUN`` and runs 3,000 cycles
more. The reads must give known and correct values. The file list is
``four_state.f``, with the netlist added on the command line.

``scan_out`` is counted but not judged. Each chain ends on a delay-line flop
of the inverse pipeline, which has no reset, so the scan outputs stay unknown
until a chain is flushed.

Bad input: ``unreset_registers.py`` copies a netlist with the reset of every
flop in ``u_regs`` tied off. The reads then give unknown data and
``rpt_valid`` turns unknown once ``RUN`` is written.

Internal bench
--------------

The top-level testbench may not reach inside the design, so the internal
requirements have a bench of their own,
``tests/internal/amur_acq_internal_tb.sv``. It drives ``amur_acq`` at its
ports, with the SRAM models of the top-level testbench, and runs as an extra
bench of the sign-off command's coverage and mutants checks, in about 8 s
on the RTL.
``make internal`` runs it on the RTL. Its watchers are bound into the kit's
gating cell and into the SRAM model, whose instance names survive in the
flattened netlist that the mutants check builds, so the same bench runs on
the RTL and on every mutant. The run ``+test=internal`` reads no internal
signal of the design for that reason: the search phase is taken from the enable pin of
``u_peak_gate``, which is ``search_enable``.

The bench resets the block, keeps the engine idle for about 400 cycles with
register reads only, and runs one memory test. It then commits four
hypotheses, writes one code word and sets ``RUN``. The sample clock runs at
36 ns, about 3.4 times its rate, only to shorten the capture. During the
search the bench raises ``test_mode`` for a capture and a shift session, and
it asserts ``rst_n`` when the next transform starts, while band 0 is
accessed. After that reset it writes a code word and sets ``RUN`` again
without committing a list, with the sample clock at 12 ns for the capture.
``rst_n`` falls 0.5 ns into the run rather than starting low, so that a run
from random flop values is reset at once. It checks these rules:

* While the engine is idle with ``scan_en`` low, no engine clock gate gives a
  rising edge. These are ``u_fft_gate`` and ``u_fft_east_gate``,
  ``u_specmul_gate``, ``u_ifft_gate``, ``u_ifft_middle_gate`` and
  ``u_ifft_late_gate``, ``u_peak_gate``, the flop delay-line gates of inverse
  stages 3 to 9, and the release 1.2 gates inside ``u_fft``, ``u_specmul``,
  ``u_ifft`` and ``u_peak``. The capture, control, BIST and port gates are
  open by design.
* Every clock gate added in release 1.2 (34, found by their instance names
  against the gates of release 1.1) gives at most its bound of rising edges
  per 1,024 cycles over the first four frames of the search, so that a gate
  held open is caught. The bounds are 0 for the collar, collar read, forward
  datapath, register list, BIST and capture gates, 12 for the hypothesis
  search (7.5 measured), 4 for the inverse frame tags and 2 for the other
  tag and report gates. The peak unit's pipeline and list gates follow the
  inverse pipeline's output and are bounded at 800 (761 measured), which
  catches only a gate held open. Every new gate must also run at least once
  outside reset and test mode.
* No write enable of the eight band macros is high from the first frame of
  the search to its end (design-review finding R2-2).
* The search that starts right after the transform gives the reports of
  hypotheses 0 to 3 in order, 2,088 cycles after its start and then every
  1,024 cycles, no other report, and ends within a frame of the last one
  (finding R2-1).
* The reset clears the committed list, so the search after it ends within
  32 cycles (8 measured), gives no report, and leaves ``STATUS`` running and
  not searching.
* While ``test_mode`` is high, in capture and in shift, every memory enable
  of all 14 macros is low (``MEN``, ``BIST_EN`` and ``BIST_MEN`` of each
  port).
* From 1 ns after ``rst_n`` falls until it rises, every memory enable of all
  14 macros is low. The reset is asserted 1 ns into a low phase of ``clk``,
  so that no macro is accessed at the first rising edge in reset.
* In shift every stagger root carries ``clk``. The simulation gives the
  delay cells no time, so the output of each root mux equals ``clk`` at every
  change of its inputs while ``scan_en`` is high.

The bench also fails when it finds other than 14 engine gates, 34 new gates,
14 macros, 8 bands and 4 stagger roots, when a root never shifts, when a
watched gate never runs, or when the delay 256 macro or band 0 is not
enabled at the point where its check needs it.

Bad inputs: ``make internal-bad`` builds the bench once more on a copy of
``acq_regs.sv`` without the list's reset, which fails on the empty search
and on its report. It also runs the bench eight times with one fault
forced from the bench through a gate's enable pin or a band's write enable,
and passes only if each run fails on its expected lines, which name the
gate: the forward datapath gate, the search gate and a collar gate held
open, a collar gate and the search gate held closed, the search gate closed
from the first frame of the search, a band write enable held high in the
search, and a wrong count of new gates. Earlier, three copies of the RTL
with one change each (``u_ifft_gate`` with an inverted ``scan_en`` as test
enable, port A of the 256x32 wrapper ignoring ``test_mode``, and ``men_q``
of band 0 without reset) failed on their own rules, and two more with an
inverted delay step input failed on the root rule.

The second run, ``+test=reset_clears``, checks the asynchronous resets
themselves. Every gate is open through reset, so a register that has lost
its reset still clears on the first edges in reset, which no other run can
see. This run reads 326 registers through binds into their RTL modules:
every register with an asynchronous reset in the 14 collars, the BIST
sequencer, ``u_fft``, ``u_specmul``, ``u_ifft``, ``u_peak`` and ``u_ctrl``,
less the data words, tags and report fields, the BIST results and the
capture restart wait, which the run never moves, and one register that
serves only an assertion. The run asserts ``rst_n`` 1 ns into a low phase of
``clk`` four times, in the march of a memory test on port A, in the port B
pass of a second test, in stage 1 of a transform, and in the drain frame of
a search after its first report. Each time it waits for a cycle in which a
set of target registers is away from reset. One nanosecond later, after
``u_main_reset_sync`` has passed the fall on and before the next rising
edge, every register must hold its reset value. Every register must also
have left its reset value before one of the resets. A stuck bit in every
macro sets the collars' fail flags, and a square wave in the capture sets
the transform's ``ge64`` flag. The run takes about 7 s. Its binds attach
nowhere in a flattened netlist, so it serves the RTL only, and the sign-off
command's extra bench keeps ``+test=internal`` alone.

Bad inputs: ``make internal-bad`` also builds the bench on five copies of
the RTL with one lost reset each, the survivors listed below. Each fails the
reset run on its own register: ``stage_valid`` in the transform,
``wait_zero`` in the search, every collar's ``expected`` and
``compare_expected`` on port A, and the data bit of every collar's bus
(``a_bist_din``) on port B.

A memory test does not show a collar whose gate never opens: that collar
compares nothing, and ``mbist_fail`` stays low. Only the rule that every new
gate runs once catches it in simulation. On silicon a fault in the collar
gate or its enable is left to scan test; the memory test alone does not see
it.

Inverse twiddle tables
----------------------

From release 1.1 the four twiddle multipliers of the inverse pipeline read
their cosine and sine from constant tables in place of the CORDIC, and their
position count leads the data by 2 cycles in place of 9. The unit bench
``tests/unit/twiddle/tb_twiddle.sv`` checks this change in two runs of
``run_units.py``, so ``make unit`` and CI run it. The build and both runs
take about 5 s.

* ``+test=table`` reads the ``TABLE`` parameter of the multipliers of 10, 8,
  6 and 4 group bits and compares each of the 340 entries with ``cordic()``
  of the model, at the angle of the residual in quadrant 0. The expected
  values are written by ``twiddle_vectors.py``. The bench also checks the
  width of each table.
* ``+test=multiply`` runs each multiplier beside a copy of release 1.0's
  (``acq_ifft_twiddle_release10``, with its CORDIC). Both get the ``START``
  value that ``acq_ifft`` gives the stage for their own lead, the same start
  pulses and the same random data. ``out_re`` and ``out_im`` must agree at
  every cycle from 12 cycles after the first start, which covers every
  position of the first frame at every stage (4,463 cycles). The second
  start begins the next frame and the third comes 333 cycles into a frame.

After a start in the middle of a frame the two releases differ from 5 to 11
cycles after it, because the reloaded count of release 1.0 reaches its
multiplier 7 cycles later. These outputs are left out. They carry data of frames that
entered before the start, and in ``acq_ifft`` such a start cuts the output
of those frames in both releases.

Bad input: ``make unit-bad`` (``run_units.py --bad``) runs the bench on two
bad inputs, each of which must fail on its own line.

* ``twiddle_vectors.py --bad-entry 6 9`` raises the expected sine of one
  entry. The table test then fails with ``table 6 entry 9: cosine 162 sine
  199, model 162 200``.
* ``+late_start=5`` starts the new multiplier of stage 5 one cycle late,
  which acts as a ``START`` one lower. The multiply test then fails on
  3,273 of its 4,463 cycles at that stage, from ``stage 5 cycle 54: 20af
  18f4, release 1.0 1b65 1ed1`` on.

Search-phase clock gates
------------------------

Release 1.2 adds unit cases for two findings of its review. The control
unit's bench (``tests/unit/ctrl``) follows searches that start in the cycle
after ``fft_done`` for six hypothesis lists (first, last, both, scattered
across byte and group boundaries, single and spaced). Each hypothesis must
give one report frame in order, with the drain frame after the last, and the
search must end (finding R2-1). The BIST unit's bench (``tests/unit/mbist``)
counts the ``memories_invalid`` pulses of a test run to its end and of tests
stopped in ``ENTRY``, ``MARCH``, ``EXIT`` and ``SETTLE``, and checks the
sequencer's outputs after each stop. The register file's bench
(``tests/unit/regs``) runs two code reloads and checks that ``code_wr`` is
high for exactly one cycle a word (finding R2-4).

Bad input: ``make unit-bad`` also builds the control unit's bench on two
copies of ``acq_ctrl_next_hyp.sv`` whose search gate opens on the take
alone, and on the load or take without the settle count. Both fail with
``first: 0 frames, expected 1``. By hand, ``memories_invalid`` moved onto
the sequencer's gated clock failed the BIST bench, and ``code_wr`` moved
onto the list gate's clock failed the register bench.

The still flops are counted by ``scripts/clock_activity.py`` (``make
clock-activity``) from the sign-off command's power output: the workload's
activity of every pin in the search window, the power of each instance, and
the final netlist. A flop is still when its clock pin toggles at the rate of
``clk`` and its output changes less than once in 1,024 cycles. The script
traces each flop to its clock gate and reports by unit and by gate. From
release 2.0 it is one of the own checks of ``make signoff`` and fails where
more than 1,000 of the design's flops (spares apart) hold still, release
1.2's bar (``--limit``). Bad input: ``make clock-activity-bad`` runs it on
seven damaged copies of its inputs (activity cut mid-line and at a line
boundary, a renamed flop, no clock line, a flop missing from the power
table, no netlist, and a limit of 0 under the count), each of which must
fail.

Mutants of release 1.2
----------------------

The RTL of release 1.2 has not changed since commit b11df73, so every mutants
run at seed 0 draws the same 50 mutants. At a release only the top-level
testbench counts. Before the additions below it caught 24 of 30 and 12 of
20 (bars 26 and 14, runs/release-03.rst). Each of its 14 misses is put in one
class, read from the RTL:

* (a) a port shows it in an operation that the specification documents, so
  the top-level testbench gets a test for it;
* (b) it changes no port in any documented operation, on the RTL and on the
  netlists alike, because it changes only the cycles in which a gated
  register or macro takes the clock, only scan or test mode, or a register
  that every reset clears before it is read;
* (c) neither: a survivor, with the test that would catch it or the reason
  why none can.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 5 50

   * - no.
     - draw
     - change
     - class
     - reason, and what catches it
   * - 5
     - all
     - ``acq_regs.sv:193``, ``hyp_list`` never reset
     - (a)
     - A RUN after a reset with no new commit searches the list committed
       before the reset, where the interface note restores the defaults and
       ends the search of an empty list at once with no report. Caught by
       the top-level run ``empty_list`` and by the internal bench's search of
       the empty list.
   * - 3
     - all
     - ``acq_delay_step.sv:14``, ``tap[9]`` of group 3's step inverted
     - (a)
     - In shift, group 3's root clock becomes the inverse of ``clk``, and
       the report port's registers are in group 3. With a search under way
       when the scan session starts, the report pins change in shift in the
       RTL, and the rule that no output changes while ``clk`` is low sees
       them change on the falling edge. Caught by the top-level run
       ``scan_search`` and by the internal bench's root watch.
   * - 19
     - all
     - ``acq_clock_gate.sv:9``, ``scan_en`` inverted at the test enable of
       ``u_ifft_gate``, the inverse pipeline's unit gate
     - (b)
     - In functional operation the unit gate is always open, so the inverse
       pipeline takes the clock while the engine is idle. Its valids stay
       low, and its position counts restart with every search's first
       frame. In shift the gate follows its functional enable, which only
       scan test sees. Caught by the internal bench (a gated clock rises
       while the engine is idle). The unit proof refutes it at the inverse
       pipeline's own ports, where ``out_index`` and registers loaded while
       its enable is low differ.
   * - 26
     - all
     - ``acq_specmul.sv:120``, ``wait_zero`` never reset
     - (b)
     - A shift register on the unit clock, fed from reset registers. The unit
       gate is held open through every reset, so it holds zeros before the
       reset ends. Caught by the internal bench's reset run. Its unit
       proof under the chip's resets is undecided.
   * - 91
     - control
     - ``acq_fft.sv:580``, ``stage_valid`` never reset
     - (b)
     - As 26, fed from ``group_valid``. Caught by the internal bench's reset
       run. Its unit proof under the chip's resets is undecided.
   * - 92, 99
     - control
     - ``acq_mbist_collar.sv:118``, ``compare_expected`` (band 4) and
       ``expected`` (band 0) never reset
     - (b)
     - The collar gate is open through every reset and the BIST bus is
       reset, so both clear within two edges, while the memories are
       already marked invalid. Caught by the internal bench's reset run.
       Unit proofs: 92 equivalent under both reset claims, 99 equivalent
       under the held reset and undecided under the chip's.
   * - 94
     - control
     - ``acq_mbist_collar.sv:84``, the bus register's data bit of a delay
       collar (``a_bist_din``) never reset
     - (b)
     - As 92, after one edge. Caught by the internal bench's reset run.
       Equivalent in its unit proof under the chip's resets.
   * - 93
     - control
     - ``acq_regs.sv:184``, the address term of ``code_wr`` inverted
     - (b)
     - While the engine is not running, the code memory is written in every
       cycle but the one after a ``CODE_HI`` write, always with the address
       and word of the latest write, which it already holds. Between a reset
       or a BIST and the first code write it writes zeros to word 0, whose
       contents are invalid until the host loads the code. The spectral
       multiply's unit gate also opens while idle. Caught by the internal
       bench (a gated clock rises while the engine is idle).
   * - 97, 100
     - control
     - ``acq_fft.sv:665``, ``group_valid`` stuck at 1 and ``write_active``
       inverted in the forward datapath gate's enable
     - (b)
     - A power-saving enable. The gate then opens for more of the
       transform phase, and the data registers under it take other values
       only where their valid is low, as in release 1.1. Caught by the
       internal bench's edge bound in the search window. The unit proof
       refutes both at ``cap_rd_addr`` while ``cap_rd_en`` is low, where the
       capture buffers ignore it, and is undecided with that port qualified.
   * - 107
     - control
     - ``acq_sram_2p256x32.sv:58``, ``!test_mode`` stuck at 1 in port A's
       enable of the delay 256 macro
     - (b)
     - Differs only with ``test_mode`` high. Caught by the internal bench's
       macro watch (memory enable high in test mode). Equivalent in its unit
       proof with ``test_mode`` at 0.
   * - 6
     - all
     - ``acq_ifft.sv:275``, the ``out_tag`` load condition inverted
     - (c)
     - The tag loads when a frame's input ends instead of when its output
       begins. The peak unit reads the tag only with a frame's last output,
       about 17 cycles after that load, when the register holds the right
       tag in every sequence the engine makes, so no chip port can show it.
       The inverse pipeline's unit bench, which checks ``out_tag`` with
       every output, catches it.
   * - 1
     - all
     - ``acq_cordic.sv:45``, bit 11 of ``y_pipe[4]`` stuck at 0
     - (c)
     - Equivalent: after eight iterations y lies between 6 and 1,024 for all
       16,384 angles, so the bit is always 0 and no test can catch it. Its
       unit proof is undecided.

Two runs were added to the top-level testbench for the (a) misses, which
makes twelve. The runs of release 1.1 stay with every assertion; the scan
run's session became a task of its own, which both scan runs call.

* ``test=empty_list`` commits a list of eight hypotheses, applies ``rst_n``
  and sets RUN without a new commit. The capture and the transform must
  run, and ``SEARCHING`` must be clear in a ``STATUS`` read requested 15
  cycles after the read that first saw the transform done (6 cycles for the
  acknowledge and 9 from the end of the transform to the first frame). No
  report may come until three report spacings after the first report's time,
  and ``STATUS`` must then show ``RUNNING`` set and ``SEARCHING`` clear.
* ``test=scan_search`` starts a search of eight hypotheses and enters the
  scan session after its second report, so that in the RTL the peak unit
  goes on and the report pins change in shift. The report pins must change
  at least once in the session (6 changes in the RTL).

Each fails on its target, built as a copy of the RTL outside the design's
file list by ``make bench-bad`` (``tests/bench/bad_sources.py``, in CI): with
the committed list's reset removed, ``empty_list``
fails with ``SEARCHING set 15.3 cycles after the read that saw the transform
done`` and four unexpected reports; with group 3's delay step inverted,
``scan_search`` fails with ``output changed while clk was low: rpt_*``,
where the old scan run must pass and does. The copy inverts group 3's root
input at its mux, which acts as the inverted delay step. Both pass on the synthesized and the final
netlists from three random starts and from all ones (run bench-02, gatesim
24 of 24). The twelve runs take 35.2 s of simulation together, against the
bench's time-out of 40 s.

The internal bench got a second run, ``test=reset_clears``, described above,
for the lost resets that every other run misses. Its binds reach registers
inside the RTL's modules, which the sign-off command's mutants check
flattens away, so it runs in ``make internal`` and CI and not in that
check.

Ten of the misses were also taken to the unit that holds them for an
equivalence run of the mutated unit against the original at the unit's
ports, with ``scan_en`` and ``test_mode`` at 0 and two reset claims that
both cover every reset the chip gives (runs/mutant-proofs-01.rst). An
undecided proof is no pass. Four are equivalent (92, 94, 99 and 107), three
are refuted at the unit's own ports (19, 97 and 100, see the table), and
three are undecided (1, 26 and 91). ``python3
tools/mutant_equivalence.py --bad`` runs a collar mutant that changes
``fail``, which must be refuted, and is.

.. list-table:: Mutants caught at seed 0
   :header-rows: 1

   * - benches
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run
   * - top-level testbench of release 1.1
     - 24
     - 12
     - release-03
   * - top-level testbench of release 1.2
     - 26
     - 12
     - bench-02, release-04
   * - top-level and internal benches
     - 27
     - 16
     - signoff-06

The control draw stays under its bar at a release, and every miss there is
of class (b): eight mutants that the sign-off command leaves as survivors,
although its rules replace a mutant that changes no output and set aside
one that shows only in test mode, because its analysis does not finish at
this size. ``signoff/pending`` lists them in one row,
``amur_acq:mutants:control``, whose reason starts with ``tool:``, and the
internal bench stands in for the check on them. Its reset run, which the
command cannot run, fails on copies of the RTL with each of the five lost
resets (26, 91, 92, 94 and 99). Of the 14 misses, 6 is caught by the
inverse pipeline's unit bench alone, and 1, which is equivalent, by none.

Mask comparison, release 1.4
----------------------------

This section and the two that follow are release 1.4's, at commit 4db7963.
Their scripts (``eco/`` and ``scripts/compare_masks.py``) and the ``make
eco-*`` targets left the main line with the fix's flow, and a checkout of
4db7963 has them.

Release 1.4 is a metal-only change of the release 1.3 layout. Every placed
cell, fill cells included, and every layer below Metal1 must stay as it was,
and so must TopVia1 and TopMetal1. Only Metal1 to Metal5 and Via1 to Via4 may
differ. ``scripts/compare_masks.py`` compares two GDS files of the block
under its top cell, by default ``build/gds/amur_acq.gds`` against
``build/eco1/gds/amur_acq.gds``, and lists every layer and datatype that
differs with its removed and added shapes and the area of its XOR. The GDS
layers of the metal stack are taken from the kit's KLayout layer map, and
the layer names from its layer properties.

The project's GDS keeps the routing in the top cell, each via as a cell of its own, and
the standard cells and macros as cells filled from the kit's GDS. A child of
the top that holds metal and via shapes alone (Metal1 to TopMetal2) and no
instances is taken as a via cell, and every other child is a placed cell. The
comparison has three parts:

* Placed cells. Each placed cell and every cell below it is compared with
  the cell of the same name on the other side, by a digest of its shapes and
  of its instances.
* Placed instances. Every instance of a placed cell in the top is compared
  by cell name and transformation, array steps included. A placement found
  on one side only is listed as moved, removed or added.
* Routing. The top's own shapes and its via instances are counted on each
  side, and the items left over on either side are the change. A via
  instance is keyed by the content of its cell, so a renamed via cell
  changes nothing.

Every shape of the flat layout lies in one of these parts, so the comparison
is complete. With the placed cells and instances equal, the flat layouts can
differ only where a left-over item lies. For each layer the check takes the
flat layout of both sides inside the outline of those items and XOR them, which
gives the area of the flat masks. A new wire over metal that was already
there counts only its new part. A flat XOR of the whole die would have to
merge the routing of every layer, which the item count avoids.

The check fails (exit code 1) on any of these:

* a placed cell that differs, on any layer and Metal1 included, or that is
  found on one side only,
* a placed instance that was moved, removed or added,
* a changed shape or label on any layer other than Metal1 to Metal5 and Via1
  to Via4, even where its XOR area is zero (the layers below Metal1, TopVia1,
  TopMetal1 and above, the boundary and every layer the kit does not name),
* a GDS, layer file or top cell that cannot be read, or a tool error.

Pins and labels follow their layer, so a pin or label of Metal1 to Metal5
may change and one of TopMetal1 may not. Labels have no area and are counted
in the removed and added columns. The net names that the GDS carries as
shape properties are not mask data and are left out. The last line of the
table gives each changed layer with its XOR area summed over its datatypes,
which is the figure for a release note. A placed cell that differs is given
on a line of its own with its XOR area per layer in the cell's coordinates,
and is not in the layer table.

Bad inputs: ``--bad`` reads the reference once and makes each case below on
a copy in memory, which it writes to ``build/compare_masks_bad/`` (kept with
``--keep``) and compares with the reference. It passes only when every bad
copy fails and every good copy passes, each with its expected line.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - expected
   * - ``moved_cell``
     - one ``sg13g2_inv_1`` moved by 0.48 um
     - fail, instance moved, with Activ, GatPoly, Cont and pSD changed
   * - ``topmetal1_shape``
     - a 10 by 10 um TopMetal1 box in the top, on a clear place
     - fail, TopMetal1 100.000 um2
   * - ``gatpoly_shape``
     - a 1 by 1 um GatPoly box in the top, on a clear place
     - fail, GatPoly 1.000 um2
   * - ``changed_cell``
     - a Metal1 box added inside ``sg13g2_inv_16``
     - fail, cell differs
   * - ``topmetal1_label``
     - a TopMetal1 pin label renamed
     - fail, TopMetal1 label changed
   * - ``metal3_shape``
     - a 1 by 10 um Metal3 box in the top, on a clear place
     - pass, Metal3 10.000 um2
   * - ``metal3_label``
     - a Metal3 pin label moved by 0.42 um
     - pass, Metal3 label changed
   * - ``via2_moved``
     - one Via2 via instance moved by 0.48 um
     - pass, Metal2, Via2 and Metal3 changed

The changed cell fails although Metal1 may change in the top, because a
placed cell must stay whole. Compared with itself, the release 1.3 GDS
passes with no layer changed. At commit 4db7963 ``make eco-masks`` wrote the
fix's mask list with it, and it was one of the own checks of ``make
signoff``.

Held wiring, release 1.4
------------------------

A metal-only fix must route its own nets and leave every other wire as it
was. ``eco/rerouted.py`` compares the NETS sections of the release 1.3 final
DEF and the fix's, net by net: pins (with the renamed spare flop mapped to
its new name through the fix's edits) and wiring segments. It fails on a
removed net, on any net outside the edit session's list of touched nets whose
pins or wires changed, and on more than 60 changed nets. With ``--bad`` it
also checks two copies of the result in memory, one with a wire of an
untouched net moved and one with a pin of it dropped, and fails unless both
fail. In the own checks of ``make signoff`` at commit 4db7963 it ran with
``--bad``.

Release 1.4 bench changes
-------------------------

Release 1.4 refuses a CTRL write of RUN while ``CODE_VALID`` is low. The
write is acknowledged, RUN stays 0 and the sticky ``STATUS`` bit 11
(``RUN_REFUSED``) is set, which a write of 1 to that bit or ``rst_n``
clears. The memory test's ``memories_invalid`` pulse now clears RUN as well
as ``CODE_VALID``. At commit 4db7963 the benches of release 1.3 stayed in
``tb/`` and ``tests/``, so every bench change was a hunk of
``eco/run_refused.patch`` and ran on the copy that ``make eco-sources``
wrote to ``build/eco1/src``. From release 2.0 the RTL hunk is in
``rtl/acq_regs.sv`` and the bench hunks are in the top-level, internal,
four-state, report-latency and register unit benches, so the checks below
run in the ordinary runs of those benches, on the RTL that release 2.0 lays
out. The figures of this section are those of release 1.4.

The new checks are placed in three benches.

* The registers run of the top-level testbench (seeds 6 and 7). In step
  ``RUN refused after power-up`` a RUN write with random upper bits and no
  code must leave CTRL at 0 and set ``RUN_REFUSED``, and ``RUNNING`` and
  ``CAPTURING`` must stay clear in four ``STATUS`` reads 64 cycles apart.
  ``STATUS`` must then read bit 11 alone, keep it through a write of every
  other bit and clear it on a write of bit 11. A second refusal is cleared
  by a write of all ones, and a CTRL write with RUN at 0 must not set the
  flag. Step ``RUN refused after rst_n`` repeats the refusal after the reset
  tests, when the code memory still holds a whole code, and ``rst_n`` must
  clear the flag. In step ``RUN after one code word`` a single word and RUN
  must give CTRL 1 and ``STATUS`` with ``RUNNING``, ``CAPTURING`` and
  ``CODE_VALID`` alone.
* The peaks run. The memory test in a search now leaves RUN set (the BIST
  task's ``hold_run``). In step ``RUN held through BIST`` CTRL must read 0
  after the test, the engine must stay idle after ``mbist_en`` falls and a
  new RUN is refused. After one code word ``CODE_VALID`` must be set with
  ``RUN_REFUSED`` kept, RUN must be performed and start a capture, and the
  flag must survive a write of the other bits and clear on bit 11.
* The register unit bench (``tests/unit/regs/tb_regs.sv``). It checks the
  refusal before any code and the flag's set, keep and clear, that neither
  RUN at 0 nor RUN with a code is refused, RUN cleared by a
  ``memories_invalid`` pulse, refused after it and performed after one code
  word, and the flag cleared by ``rst_n``. The write five cycles after a
  reset, which shows that a late request is performed, is now a refusal.

Elsewhere RUN was set after a reset or a memory test with no code load. Each
such place now writes one code word first and gains no check: both RUN
writes of the resets run's step ``rst_n early in a transform`` (word 0 of the
case's code), four RUN writes of the internal bench (two in each run), and
the four-state and report-latency benches. No other run of the top-level
testbench sets RUN without a code, and no run was added.

Every new check was seen to fail without the fix. ``eco/bench_on_release.py``
applied the patch to a copy of the sources as ``make eco-sources`` did and
put the project's release 1.3 ``rtl/`` back. The registers and peaks runs
and the unit bench must fail there on every new check that tests a changed
behaviour, and on no older check. The new checks of behaviour that release
1.3 shares (RUN at 0, RUN after a code word) or lacks (the flag's clear and
reset) run on copies of the patched RTL with one planted fault each. Every
case failed as it must (about 16 minutes).

.. list-table:: New checks without the fix (``eco/bench_on_release.py``)
   :header-rows: 1

   * - RTL
     - failed checks, registers (6, 7)
     - peaks
     - unit bench
   * - release 1.3
     - 13, 13, all in the new steps
     - 8, all in ``RUN held through BIST``
     - 10, all new
   * - RUN_REFUSED never cleared
     - 4, 4
     - 1
     - 16
   * - RUN_REFUSED not reset
     - 3, 2
     - not run
     - 3
   * - RUN_REFUSED set by every CTRL write
     - 2, 2
     - not run
     - 8
   * - RUN only after a whole code
     - 8, 8
     - 2
     - 2

On release 1.3 the refused RUN starts a capture (``STATUS 0x00000003, the
engine started``), and after the memory test with RUN held CTRL reads 1 and
a capture runs against the test background (``STATUS 0x00011003``).

All twelve runs of the top-level testbench passed on the patched RTL in the
sign-off command's design and bench checks (run eco1-bench,
``build/signoff/eco1-bench``). They took 34.1 s of simulation together
(``rtl_simulation_s``), against the 35.2 s given under Mutants of release
1.2 and the bench's time-out of 40 s. In run eco1-function
(``build/signoff/eco1-function``), where coverage and mutants ran beside the
bench check, the same runs took 41 s and the command noted it. In the run
of record eco-01 they took 35.8 s. That run
passed its coverage and mutant checks with the internal bench as extra bench:

.. list-table:: Function checks on the patched RTL (run eco1-function)
   :header-rows: 1

   * - check
     - result
     - bar
   * - lines
     - 98.7% (1,320 of 1,338)
     - 90%
   * - branches
     - 98.3% (462 of 470)
     - 90%
   * - mutants, all
     - 27 of 30
     - 26
   * - mutants, control
     - 16 of 20 (2 more proved equivalent)
     - 14

The survivors (1, 6 and 26 of all, 91, 92, 94 and 99 of control) are all in
the table under Mutants of release 1.2. The draw's mutant 3 lies in the new
RUN term (``code_valid`` stuck at 1) and is caught by the registers run.

The copy held its own runners, whose root was the copy, so they needed no
option. ``python3 build/eco1/src/tests/internal/run_internal.py`` passed
both internal runs (``internal`` in 8.6 s, ``reset_clears`` in 6.3 s) and,
with ``--bad``, failed on all 14 bad inputs as it must, and
``python3 build/eco1/src/tests/unit/run_units.py --only regs`` passed the
unit bench. The copy's report-latency bench was built on the patched RTL as
``scripts/check_report_latency.py`` builds it, and it gave its three reports
6 cycles after their last inverse-FFT output. Release 1.3's bench gave no
report on the patched RTL by its time-out. The copy's four-state bench ran
on the patched RTL, and it passed; the four-state check on the fix's
netlist (``make eco-four-state``) passed in the run of record eco-01, as the
report-latency check on the copy did. ``make eco-internal`` and ``make
eco-internal-bad`` ran the copy's internal bench.

The reset run of the internal bench does not watch the new flag, since its
list of 326 registers is that of release 1.3, so the flag's reset is
checked by the top-level and unit benches alone.
