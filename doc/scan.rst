Amur-ACQ scan
=============

Every one of the 13,017 flops of ``amur_acq`` is a scan flop
(``sg13g2_sdfrbpq_1``, 204 of them upsized to ``sg13g2_sdfrbpq_2`` by timing
repair in release 1.3) on one of eight chains, from ``scan_in[k]`` to
``scan_out[k]``. The 126 flops of the spare groups (specification, Spare
cells) are scan flops too, but are held in reset off the chains. The chains
shift at 40 ns with ``test_mode`` and ``scan_en`` high. To spread the shift
current, the flops are clocked in four groups whose roots are one delay step
apart, and each chain runs through the groups in order, with a lockup latch
at every change of group.

The scan cells are put in by the layout flow, not by synthesis:

* the floorplan stage rebuilds every flop on the scan flop under its own name
  and nets, and drives every SE pin from ``scan_en``
  (``flow/scan_replace.tcl``),
* the place stage runs a first global placement, stitches the chains by
  location (``flow/scan_stitch.tcl``) and then places the design again,
  timing-driven, since the chain order changes the wires.

A repair step later builds the buffer tree of ``scan_en``.

Shift groups
------------

Group ``g`` is clocked from ``u_stagger.g_root[g]``, which gives ``clk``
delayed by ``g`` steps of twelve ``sg13g2_dlygate4sd3_1`` while ``scan_en`` is
high. A unit joins a group through the root that its clock gate hangs on, set
by the group parameters in ``amur_acq``. The inverse pipeline has nearly
half of all flops, so its stages are split over three gates
(``u_ifft_gate``, ``u_ifft_middle_gate``, ``u_ifft_late_gate``), each with
the search enable of the old single gate. The forward transform is split
over two gates with its own enable: ``u_fft_east_gate`` clocks the
registers of bank 7 alone, whose macro stays on ``u_fft_gate``. The BIST
controller has an always-open gate of its own (``u_mbist_gate``). The
clock gates inside the units, added in release 1.2, hang on the root of
their unit's group, so the flops behind them stay in that group.

.. list-table::
   :header-rows: 1

   * - group
     - units
     - flops
     - share
   * - 0
     - capture with its sample domain (945), register file without its pin
       registers (752), control (846), spectral multiply with code loading
       (427), inverse input, frame tracking and stage 0 (380), ``mbist_en``
       and reset synchronizers (4)
     - 3,354
     - 25.8%
   * - 1
     - forward transform without the registers of bank 7
     - 3,304
     - 25.4%
   * - 2
     - inverse stages 1 to 3, with the 256 and 128 delay memories, the
       64-deep flop delay line and the twiddle tables of stages 1 and 3
       (2,941); the registers of forward bank 7 (227); the registers on the
       host and BIST pins (35)
     - 3,203
     - 24.6%
   * - 3
     - inverse stages 4 to 9 and peak selection (3,098); BIST controller (58)
     - 3,156
     - 24.2%

The largest group is 6.3% above the smallest, within the 10% allowed.

The registers that drive output pins (``reg_ack``, ``reg_rdata``,
``mbist_done``, ``mbist_fail``) hang on a gate of their own on group 2, and
the report registers are in group 3. In shift the tester strobes every
output at the mean clock arrival of all four groups, and a register of group
0 changed its pin two stagger steps before that edge (an output hold miss of
3.9 to 8.9 ns in the first sign-off timing).

The split follows where placement puts each unit's flops, because the units
land where their macros and data flow pull them rather than where the
floorplan names them:

* Capture, registers, control and the spectral multiply sit in the north
  channel, and so do the inverse pipeline's input and its stage 0 beside the
  delay 512 macro in the north-east. They make group 0.
* The forward transform fills the central channel west of about x = 2.9 mm
  and is group 1. Bank 7's registers lie at its east end, beside the band
  macro at the east end of the south band row.
* Stages 1 to 3 of the inverse pipeline follow the delay 256 and 128 macros
  into the south-east, with the twiddle multipliers of stages 1 and 3. The
  64-deep delay line (2,048 flops) lies a little over half in the east of
  the central channel, beside bank 7's registers, and the rest in the
  south-east. These make group 2.
* Stages 4 and 5 (the 32- and 16-deep delay lines) land in the middle of the
  south channel, and stage 5 reaches into its west third. Stages 6 to 9 and
  the peak selection come back north into the central channel's middle and
  east. This tail, with the BIST controller, is group 3.

Release 1.1 took the four CORDICs of the inverse twiddles out of groups 2
and 3, which left them at 3,407, 3,531, 2,974 and 3,098 flops, 18.7% apart.
Bank 7's registers and the BIST controller were moved for that (Amur-ACQ
design review, Release 1.1 review, R1-1). In the final layout of run
signoff-05 the flops of each group lie as follows (north, central and south
channel by rows, west, middle and east by thirds of the width, shares of 5%
or more):

.. list-table::
   :header-rows: 1

   * - group
     - where its flops lie
   * - 0
     - north middle 63%, north west 21%, north east 12%
   * - 1
     - central west 50%, central middle 37%, central east 11%
   * - 2
     - south east 43%, central east 42%, south middle 12%
   * - 3
     - south middle 50%, central middle 23%, central east 15%, south west 9%

Chains
------

The stitch gives each chain an eighth of every group. A group's flops are
sorted from west to east and cut into eight strips, and chain ``k`` takes
strip ``k`` of each group, so that the long wires between groups run mostly
north and south. A strip is walked in rows, each row the other way round,
and it is entered and left on the sides nearest the strips before and after
it. Where a group's count does not divide by eight, its odd flops go to the
chains that are shortest so far, which keeps every chain within one flop of
the others.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - group 0
     - group 1
     - group 2
     - group 3
     - lockup latches
   * - 0
     - 1,628
     - 420
     - 413
     - 400
     - 395
     - 3
   * - 1
     - 1,627
     - 420
     - 413
     - 400
     - 394
     - 3
   * - 2 to 4
     - 1,627
     - 419
     - 413
     - 401
     - 394
     - 3
   * - 5 to 7
     - 1,627
     - 419
     - 413
     - 400
     - 395
     - 3

Every chain starts in group 0 and ends in group 3. No chain ends on a
synchronizer's first stage (``sync_stage1``): the stitch moves such a flop
away from the end, and the chain report fails if one is there. The port
buffers that synthesis left behind the tied-off ``scan_out`` now take the
last flop of each chain.

Lockup latches
~~~~~~~~~~~~~~

Between its last flop in group ``g`` and its first in group ``g + 1`` each
chain has a ``sg13g2_dllrq_1`` (``scan_lockup_K_G``) with ``GATE_N`` on the
clock of the launching flop and ``RESET_B`` on its own tie cell. The latch is
open while the launching group's clock is low. A latch adds no shift cycle,
so a chain's length in cycles is its number of flops.

Shift timing
------------

A step of the stagger is twelve delay cells, about 3.2 ns at the fast corner
and 7.4 ns at the slow corner, so group 3 is 9.6 to 22.2 ns behind group 0 in
a 40 ns cycle that is high for the first 20 ns. The plan derives the step
(Amur-ACQ specification, Staggered shift).

* Inside a group, launch and capture share a root, and hold rests on the
  flop's clock-to-output against the group's own tree skew, as in the
  capture and functional modes.
* At a crossing, group ``g`` launches at ``t`` and its latch closes at the
  same edge. Group ``g + 1`` captures at ``t`` plus one step, while the
  latch still holds the bit of the cycle before, so the hold margin is the
  20 ns high phase less one step and the skew between the trees. The latch
  opens at ``t + 20`` ns and the next capture is at ``t + 40`` ns plus one
  step.
* No chain returns from group 3 to group 0, where the capture would come
  three steps early.
* ``scan_in`` enters group 0 and ``scan_out`` leaves group 3.

The clock arrivals at the flops of the final layout (stagger check of run
signoff-09, extracted wires, rising edge of ``clk`` at 0, its falling edge
at 20 ns) are:

.. list-table::
   :header-rows: 1

   * - group
     - slow, rising, earliest to latest
     - slow, rising, mean
     - fast, rising, earliest to latest
     - fast, rising, mean
     - slow, falling, earliest to latest
   * - 0
     - 3.34 to 4.11 ns
     - 4.04 ns
     - 1.45 to 1.80 ns
     - 1.77 ns
     - 23.39 to 24.23 ns
   * - 1
     - 10.68 to 12.15 ns
     - 12.09 ns
     - 4.63 to 5.29 ns
     - 5.26 ns
     - 31.10 to 32.61 ns
   * - 2
     - 16.94 to 19.23 ns
     - 19.13 ns
     - 7.39 to 8.37 ns
     - 8.35 ns
     - 37.72 to 40.11 ns
   * - 3
     - 23.38 to 26.29 ns
     - 26.20 ns
     - 10.15 to 11.44 ns
     - 11.40 ns
     - 44.58 to 47.61 ns

The worst pair of flops in neighbouring groups is 2.487 to 2.874 ns apart at
fast and 5.685 to 6.664 ns at slow, against 2 ns. Within a group the late
arrivals lie within 0.098 ns at fast.

The requirement counts falling edges too: every edge of one group must lie
at least 2 ns from every edge of the other groups at both corners. At fast
the closest rising edge of one group to a falling edge of another is
9.783 ns away. At slow group 3's rising window (23.38 to 26.29 ns) and group
0's falling window (23.39 to 24.23 ns) overlap by 0.848 ns, and their means
are 2.075 ns apart, so the requirement is not met there. It is a listed
miss, and no step of whole cells was found that meets it (Amur-ACQ
specification, Falling edges; run stagger-02).

Tester timing
~~~~~~~~~~~~~

The port budgets of shift and capture count from the mean clock arrival of
all flops, which the stagger check of run signoff-09 puts at 15.17 ns after
the ``clk`` edge at slow and 6.61 ns at fast (late arrivals). Inputs may
change from that arrival to 16 ns after it, that is from 15.17 to 31.17 ns at
slow and from 6.61 to 22.61 ns at fast. Outputs are valid from 16 ns before
the next mean arrival to that arrival, that is from 39.17 to 55.17 ns at slow
and from 30.61 to 46.61 ns at fast. Both corners therefore leave inputs free
to change from 15.17 to 22.61 ns and outputs valid from 39.17 to 46.61 ns.

A tester that drives every input 20 ns after the rising edge of ``clk`` and
strobes every output 42 ns after it meets both corners, with at least 2.6 ns
to spare on the drive and 2.8 ns on the strobe. The chain heads see
the input in group 0, 3.3 to 4.1 ns after the edge at slow, and the chain
tails launch ``scan_out`` from group 3, 23.4 to 26.3 ns after the edge at
slow.

Scan enable protocol
~~~~~~~~~~~~~~~~~~~~

``scan_en`` switches every group root between ``clk`` and its delayed
clock, so it may change only while ``clk`` is stopped low. A stopped low
period begins where the rising edge that would follow the last pulse is left
out, 40 ns after that pulse's rising edge. At slow with the late derate the
delayed clock of group 3 falls 5.4 ns into that period, and ``scan_en``
reaches the earliest root mux 5.9 ns after its pin, so it may move from the
start of the period. It reaches the last scan flop and clock gate enable
11.3 ns after its pin at slow (4.2 ns at fast), and the next pulse reaches
the earliest flop 3.3 ns after its ``clk`` edge, so a change 10 ns before
that edge settles about 2 ns ahead of it (``scripts/scan_enable_window.tcl``
on the layout of run signoff-09, each corner's SPEF).

The tester changes ``scan_en`` at least 5 ns after the stopped period begins
and at least 10 ns before the next rising edge of ``clk``. With one pulse
left out, the window is 25 ns wide. A change at the start of the stopped
period gives group 3 one rising edge more than the other groups when
going from capture to shift, and cuts its last pulse when going from shift
to capture.

The functional D inputs are not captured while ``scan_en`` is high, but the
scan flop's D checks carry no condition on SE, so the timer still checks
them against the stagger. The shift constraints therefore carry a false path
to the D pins of the scan flops.

Exceptions inside one clock
---------------------------

Both shift exceptions cut paths within ``clk``, so each rests on the cell's
function under the mode's case analysis and on the shift simulation:

* Scan flop D pins. The kit's ``sg13g2_sdfrbpq`` takes ``SCD`` when ``SCE``
  is high and ``D`` otherwise, and ``SCE`` is ``scan_en``, held at 1 in
  shift. In the shift simulation the functional logic in front of every D
  pin toggles with the random pattern in the flops, and every chain still
  delivers that pattern, a walking one and a walking zero after exactly its
  length, so no D value is taken in shift.
* Clock-gate enables. ``sg13g2_slgcp_1`` passes the clock when its latched
  ``GATE`` or ``SCE`` is high, and ``SCE`` is ``scan_en`` for every gate that
  the constraint selects (the unit gates, from release 1.2 the gates inside
  the units, and the delay-line gates). In shift the functional enable has no
  effect on the gated clock; the same simulation checks that every flop
  behind every such gate shifts in every cycle.

Release 2.0
-----------

The compact layout keeps the groups, the stitch and the chain rules. The
register unit has one flop more with the ``RUN_REFUSED`` flag of release
1.4, in group 0 with the rest of the register file, and the BIST controller
one more with the kept start of release 2.2 (``start_request``, group 3).
The design has 13,017 scan flops in 8 chains, chain 0 of 1,628 flops and
the others of 1,627, each with three lockup latches, and 98 spare flops off
the chains (49 spare groups). The groups hold 3,354, 3,304, 3,203 and 3,156
flops (6.3% apart).

The floorplan moves the search to the north channel and the capture unit to
the south, so the groups lie elsewhere than in release 1.x. In the final
layout of run signoff-08 (north, central and south channel, west, middle
and east thirds of the width, shares of 5% or more):

.. list-table::
   :header-rows: 1

   * - group
     - units
     - where its flops lie
   * - 0
     - capture, register file, control, spectral multiply, inverse input
     - north west 68%, south middle 15%, south east 9%
   * - 1
     - forward transform without bank 7's registers
     - central middle 37%, central east 35%, central west 28%
   * - 2
     - inverse stages 1 to 3, bank 7's registers, host and BIST pin
       registers
     - north east 85%, central east 7%, north middle 7%
   * - 3
     - inverse stages 4 to 9, peak selection, BIST controller
     - north middle 77%, north west 11%, north east 10%

Group 0 is no longer in one region: the capture unit sits beside its
buffers in the south channel, the rest of the group in the north-west. The
stagger check holds the group's late arrivals within 0.15 ns at fast all
the same (0.069 ns in run signoff-08), and the shift IR drop check covers
the current of both parts. The chain ends that the sign-off configuration
lists as deliberate shift offsets are those of this stitch.

Chain file
----------

``make scan-chains`` writes ``build/place/scan_chains.txt`` from the placed
database (and the same file under ``build/final`` from the final one) with
``scripts/scan_chains.py``. The script traces each chain from ``scan_in[k]``
through buffers and inverter pairs to ``scan_out[k]``, finds each flop's
group by tracing its clock back to a stagger root, and fails when:

* the largest group is more than 10% above the smallest,
* two chains differ by more than one flop, or a scan flop is on no chain,
* a chain starts outside group 0 or ends outside group 3,
* a crossing skips a group or lacks its lockup latch, or the latch is clocked
  by the wrong group,
* a chain ends on a synchronizer's first stage, or inverts its data.

The file starts with the group and chain summary as comments, then holds one
line for each element in shift order, from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - chain
     - 0 to 7
   * - position
     - flop count from ``scan_in``, 1 for the first flop; a lockup latch
       carries the position of the flop before it
   * - group
     - shift group, for a latch the group that clocks it
   * - kind
     - ``flop`` or ``lockup``
   * - instance
     - instance name in the netlist and the database

A chain of ``L`` flops shifts a bit from ``scan_in`` into position ``p``
after ``p`` rising edges. After a load of ``L`` cycles, the first bit shifted
in sits at position ``L``, next to ``scan_out``, and the last at position 1.
On unload, position ``L`` is on ``scan_out`` before the first edge, and
position ``p`` after ``L - p`` edges.

Verification
------------

``tests/scan`` holds the shift testbench. It runs the netlist written by the
place stage in Verilator, with cell models read from the kit's Liberty, a
model of the clock gate, the delay cell at its fast value of 0.25 ns so
that the groups are really staggered, and the kit's SRAM models. With ``test_mode`` and
``scan_en`` high and ``clk`` at 40 ns, it shifts a pseudo-random pattern, a
walking one and a walking zero through all eight chains, and checks that
every bit strobed at ``scan_out[k]`` is the bit driven exactly ``L`` cycles
before, with ``L`` the chain's flop count from the chain file. A monitor on
every SRAM macro's ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``
counts any rising edge in shift.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - placed netlist, 8,962 cycles
     - every chain passes the pattern, the walking one and the walking zero
       after exactly its length (1,626 or 1,627); no SRAM clock edge
   * - one length in the expected file off by one
     - fails
   * - one chain cut in the netlist (an SCD pin tied low)
     - fails
   * - one lockup latch replaced by a buffer
     - fails, since the bit races into group 1 a cycle early
   * - ``scan_en`` low for one cycle
     - fails on the SRAM clock monitor

The mode-change run (``tests/scan/scan_mode_tb.sv``) takes the final netlist
with the delay cell at its slow value with the late derate (0.63 ns, so
group 3 is 22.7 ns behind ``clk``). It shifts, captures and shifts again
twice, with ``clk`` stopped low for one period at each change of ``scan_en``,
which moves once at the start of the allowed window (5 ns into the stopped
period) and once at its end (10 ns before the next rising edge). It counts
the rising edges at the output of every root mux, found by name in the
netlist, and fails unless every group gets exactly the ``clk`` pulses of each
phase, none narrower than 19 ns (the cell model keeps the 20 ns high phase).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - window kept, five phases of 4, 1, 4, 2 and 4 pulses
     - every group gets each phase's pulses, every pulse 20 ns
   * - ``scan_en`` moved at the start of the stopped period
     - fails: from shift to capture group 3's last pulse is cut to 17.3 ns,
       and from capture to shift group 3 gets five edges for four pulses,
       one of 2.7 ns

``tests/scan/bad_chains.py`` shows the chain report failing on seven faulty
copies of the placed DEF: a unit gate moved to another group, the last flop
of a shortest chain moved to the end of a longest one, a chain that starts
in group 1, one that ends in group 2, a bypassed lockup latch, a chain that
ends on a synchronizer and a spare flop on a chain.

The top-level testbench also runs a scan session at its ports (run
``test=scan``): shift for 2,000 cycles, one capture cycle and shift again at
40 ns, with ``clk`` stopped low around every change of ``scan_en``, then both
resets and the register defaults. Every output is launched by a rising edge
through a group root, and the simulation gives cells no delay, so no output
may change while ``clk`` is low. In RTL the chains do not exist yet and the registers go on
working, so the host reads registers throughout to make the pin registers of
group 2 toggle. The run fails when the root of group 2 takes an inverted
clock, or when the first delay step inverts its output.

The run ``test=scan_search`` enters the same session while a search is
under way, after its second report. In the RTL the peak unit goes on working
in shift, so the report pins of group 3 change there as well, and the run
requires at least one such change. It fails when the last delay step
inverts its output, which the idle session cannot show, because the report
registers hold still there.
