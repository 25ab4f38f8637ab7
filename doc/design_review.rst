Amur-ACQ design review
======================

The plan was reviewed twice before design work, from the requirements and the
plan alone. The change of the shift stagger after the first sign-off and the
area and power changes of release 1.1 were reviewed again. Each review worked
concrete cases through and reported the faults it could show. Each finding
below is entered with the fix that the plan took and the test or run that
covers it. A run row names the make target or bench run, and the run record in
runs/ gives its figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - OP-1
     - high
     - Second-best chosen against the best held at each compare. With
       bit-reversed arrival, phase 4 (50) becomes best, phases 2 (50) and 6
       (45) are dropped near it, phase 3 (100) takes over and phase 7 (22) is
       reported second instead of phase 6. A peak at phase 0 reports its own
       shoulder at 1023.
     - Six largest (magnitude, phase) pairs kept in a sorted list; after the
       last output the largest more than two phases (modulo 1,024) from the
       best is the second; ties to the earlier output.
     - Bench run ``test=peaks`` (designed code spectra that show both
       cases, against the model); unit bench of ``acq_peak``; model tests.
   * - OP-2
     - medium
     - The last hypothesis of a snapshot has no following frame to push it
       out of the delay-feedback pipeline; the exponent is rewritten when
       the next transform starts.
     - One drain frame with zero input and no report after the last
       hypothesis; the exponent travels with each frame's tag.
     - Bench run ``test=workload``: report count, spacing and ``rpt_exp`` of
       the last hypotheses of two snapshots; no report during the transform.
   * - OP-3
     - medium
     - While capture is idle the FIFO holds four stale words, so the next
       snapshot starts with 64 old samples.
     - The main side discards FIFO words while idle; sample 0 is the first
       sample of the first word completed after the start.
     - Bench run ``test=workload`` (second snapshot on a contiguous stream,
       against the model at the sample count read from ``SAMPLE0``); unit
       bench of ``acq_capture``.
   * - LM-1
     - high
     - Seven delay cells give 1.75 ns a step at the fast corner (1.66 ns with
       the early derate), under the required 2 ns; ten leave no setup margin
       for a chain crossing from group 3 back to group 0.
     - Nine ``sg13g2_dlygate4sd3_1`` a step at first, twelve after finding
       S-1; every chain starts in group 0 and ends in group 3.
     - The stagger check on the routed design at both corners; shift timing
       at sign-off.
   * - LM-2
     - high
     - In shift the timer propagates clocks through stopped SRAM gates and
       through coarse gates held open, and times hold paths that never
       switch.
     - The SRAM wrapper's gate takes ``!scan_en`` as its enable, so the
       timer stops the macro clocks by case analysis in shift and no false
       path is needed there; the coarse gates' functional enables get a
       false path in shift, with its reason.
     - Shift timing at sign-off (exceptions check); the scan shift
       simulation asserts that no macro clock pulses in shift.
   * - LM-3
     - high
     - The next transform could start while its capture is still running,
       or on an aborted capture.
     - The transform starts only when the search has read its last bins and
       the capture is complete and not aborted; an aborted capture starts
       again.
     - Bench run ``test=lists`` (H = 0, 1, 187, 188 and 294); bench run
       ``test=resets`` (``smp_rst_n`` during a capture).
   * - LM-4
     - medium
     - A request acknowledged and then caught by ``rst_n`` before the host
       lowers it is performed again after the reset.
     - A request already high at reset exit is acknowledged without being
       performed; ``STATUS.LOST`` records it.
     - Bench run ``test=registers`` (``rst_n`` in each of the four handshake
       phases); unit bench of ``acq_regs``.
   * - LM-5
     - medium
     - ``mbist_en`` rising during a search or a capture breaks the macros'
       rule of no access in the cycle before and after a change of the BIST
       enable; memories read as valid after the test.
     - ``mbist_en`` synchronized; engine aborted; functional enables forced
       low, BIST enable two cycles later, functional enables low one cycle
       after it falls; memories marked invalid; ``test_mode`` holds both
       enables low; the wrapper asserts the rule.
     - Bench run ``test=resets`` (BIST entry during a search and a capture);
       the wrapper's assertion in every run.
   * - BU-1
     - high
     - Band rows with 40 um gaps at both ends need more width than the
       planned core.
     - Rows flush with the core's west and east edges with three inner
       gaps; the outline was redesigned from the synthesized area.
     - The floorplan check in CI (``scripts/check_floorplan.py``) and the
       placement run.
   * - BU-2
     - high
     - Same as LM-1.
     - See LM-1.
     - See LM-1.
   * - BU-3
     - medium
     - In shift, registers on port paths lie in groups 5 to 16 ns apart,
       against 0.8 ns allowed around the mean arrival.
     - Chains start in group 0 and end in group 3; shift-mode port
       registers listed as deliberate offsets with the stagger as reason.
     - Shift timing at sign-off (clocks check).
   * - BU-4
     - medium
     - A 50 ns input delay on the sample port in shift and capture, where
       ``clk`` has a 40 ns period, fails setup.
     - The 50 ns budget holds in func and mbist only; test modes use the
       tester's 16 ns.
     - Capture-mode timing at sign-off.
   * - BU-5
     - high
     - The two-port 512x32 read path leaves about 0.4 ns; SRAM input hold
       would take about 4,000 delay cells.
     - Macro clock pins taken about 0.5 ns ahead of the registers around
       them; read registers beside the pins.
     - Placed and routed timing at both corners; hold buffer count in the
       run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - The reported code phase counts from an internal capture start that no
       port shows, so the same signal can be reported at any of 512 phase
       offsets.
     - Samples are counted in the sample domain from the release of
       ``smp_rst_n``; each FIFO word carries its count, and ``SAMPLE0`` gives
       sample 0's count for the snapshot of the latest report.
     - Bench run ``test=workload`` selects the model's expectation by the
       ``SAMPLE0`` value and fails on any other.
   * - SR-2
     - high
     - A hypothesis list rewritten while the engine runs can be taken half
       written; an empty list stopped the engine.
     - Shadow list, committed as a whole by ``HYP_COMMIT`` and taken at the
       next search start; an empty list gives a search that ends at once.
     - Bench runs ``test=lists`` (commit during a search, H = 0) and
       ``test=registers``; unit bench of ``acq_ctrl``.
   * - SR-3
     - high
     - A sample reset near the end of a capture lets a stale pointer
       comparison pop an old word as word 1,024 and complete the capture
       without an abort flag.
     - The synchronized write pointer passes two more flops than the reset
       request, and the request blocks pops and completion.
     - Unit bench of ``acq_capture`` with random synchronizer delays (the
       case set up exactly: 1,023 words, both pointers at 5); bench run
       ``test=resets``.

Stagger change review
---------------------

The first sign-off found the worst pair of flops in neighbouring shift
groups 1.77 to 1.88 ns apart at the fast corner. The longer step was
reviewed from the plan, the scan note, the stagger RTL, the shift
constraints and the stagger check.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S-1
     - high
     - Eleven cells a step give a worst pair of about 2.24 to 2.35 ns at
       fast, which a rebuilt tree within the flow's 0.15 ns tolerances can
       bring back to 2.0 ns.
     - Twelve cells a step, derived in the plan from the measured cell
       delays and the loss to the derates (2.47 to 2.59 ns at fast, 5.6 to
       5.9 ns at slow).
     - Stagger check on the routed design at both corners; shift timing at
       sign-off; run record stagger-01.
   * - S-2
     - high
     - With twelve cells the last pulse leaves the delay line into group 3's
       root up to about 3 ns into a stopped low period of ``clk`` (slow, late
       derate). A tester that moves ``scan_en`` at the start of that period
       gives group 3 one edge more than the other groups.
     - A ``scan_en`` window in the plan, the scan note and the integration
       notes: only while ``clk`` is stopped low, at least 5 ns after the
       stopped period begins and at least 10 ns before the next rising edge.
     - Shift testbench run from capture to shift and back with the delay
       cell at its slow value, counting rising edges at every group root;
       it fails with ``scan_en`` moved at the start of the stopped period
       (``make scan-sim-final``, ``make scan-bad``).
   * - S-3
     - medium
     - At slow, group 3 rises close to group 0's falling edge and falls close
       to group 0's next rise, and the stagger check compares rising edges
       only.
     - The requirement counts every edge, since a group's tree and its
       flops' clock pins switch on both. The stagger check holds every
       rising edge of one group to 2 ns from every falling edge of another
       at both corners. At slow it is not met (worst pair overlapping by
       0.848 ns, means 2.075 ns apart, run signoff-09), and no trial
       step met it (run stagger-02), so it stands as a listed miss in
       ``signoff/pending``, stated so in the plan and the scan note.
     - Stagger check at both corners, ``OPEN`` while the miss is listed;
       ``make stagger-bad`` sees it fail without the row.

Release 1.1 review
------------------

Release 1.1 takes the four CORDICs out of the inverse pipeline's twiddle
multipliers after RTL freeze, to recover area and power, and reads their
outputs from constant tables. The review found the residual counts, the exact
fold of a 20-bit entry, the unchanged data latency, reset, BIST, equivalence,
the rebuild of release 1.0, the outline, the supply taps, the IR drop and the
timing of a 256-entry table read at 8.138 ns sound.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1-1
     - high
     - Taking out four CORDICs (313 flops each, about 300 net of a registered
       table) leaves shift groups of 3,407, 3,531, 2,974 and 3,098 flops,
       18.7% apart against the 10% allowed. No move of whole units can fix
       this while the forward transform is a group of its own.
     - Groups split again from the 1.1 netlist. Forward bank 7 goes to group
       2 on a gate of its own, and the BIST controller to group 3. The groups
       come to 3,350, 3,304, 3,201 and 3,155 flops, 6.2% apart.
     - Chain report (groups within 10%, chains within one flop); stagger
       check on the 1.1 layout.
   * - R1-2
     - medium
     - A table written by a script into a new RTL file breaks the rule that
       RTL is written by hand, and every file list would have to change.
     - The table is built at elaboration by a constant function inside the
       twiddle unit.
     - Unit bench of ``acq_ifft_twiddle``. Its table test checks every entry
       against the model and fails on a table with one wrong entry. A second
       test runs the table multiplier against the release 1.0 multiplier for
       every position of a frame of each stage. The locked top-level bench,
       run unchanged.
   * - R1-3
     - low
     - The plan counted 1,900 flops removed and a 6.1 mm² core. The CORDIC
       keeps 313 flops (two iterations a register stage), so about 1,250 go,
       and the core at 52% is about 6.3 mm².
     - Figures corrected.
     - Synthesis sizes before layout (run synth-02-tables, 1,200 flops
       removed); the utilization check on the 1.1 floorplan (6.198 mm² core
       with the 10% allowance).
   * - R1-4
     - low
     - The inverse angles never reach quadrant 3, so a four-arm fold copied
       from the CORDIC leaves an arm that no input reaches. That is an
       uncovered branch and a mutant the locked bench cannot catch.
     - The fold covers quadrants 0 to 2 alone.
     - Code coverage and mutants at sign-off.

Release 1.2 review
------------------

Release 1.2 stops the clock of the register groups that hold still in the
search phase, with clock gates written into the RTL after freeze, to recover
clock power. The review traced each proposed gate through its load
conditions and found the expected saving, the flop counts, the separation of
the band read path from the transform datapath, host writes during a search,
the reset window of LM-4 and resets with a gate closed sound. The second
review's findings were renamed SR-1 to SR-3 to free these names.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - The hypothesis search loads ``remaining`` at the transform's end and
       runs seven pipeline stages and a settle count after each load or
       take. Gated on the take alone, the search sees ``ready`` with
       ``found`` low and gives no report. Gated on the load or take,
       ``ready`` never rises and the engine stays in the search until a
       reset.
     - The search gate's enable is ``load || take || settle_count != 0``;
       the settle count stays on the control clock.
     - Locked top-level bench (every report). Unit bench of ``acq_ctrl``, a
       search started right after a transform's end. Internal bench, the
       reports of a search that follows the transform.
   * - R2-2
     - high
     - The last word of stage 13 drains through ``wq_valid``, ``wen_q`` and
       ``din_q`` two edges after ``running`` falls. A datapath gate opened
       by ``running`` keeps ``wq_valid`` or a bank's ``wen_q`` high through
       the search, so a band is written on every search read. ``done``
       gated the same way ends the next transform in its first cycle.
     - Write valids, write enables, the stage control and the band read path
       stay on the transform's unit clock. The datapath gate stops data and
       address registers only, and stays open while ``running`` or any
       valid of the write, load or butterfly pipeline is high.
     - Locked bench. The one-access-per-bank assertion of ``acq_fft``.
       Internal bench, no band write enable high in the search.
   * - R2-3
     - medium
     - The shift false path on gate enables matched only the top's gates. A
       gate in group 2 or 3 enabled from group 0 or 1 fails shift hold by
       one or more stagger steps.
     - Every enable pin of a gate whose test enable traces back to
       ``scan_en`` is false-pathed in shift, with the LM-2 reason.
     - Shift-mode hold at sign-off; the sdc and exceptions checks.
   * - R2-4
     - medium
     - Registers that go idle on the edge after their condition, such as the
       BIST controller's ``memories_invalid`` and ``code_wr``, keep their
       last value if their gate closes with the condition. Code valid then
       reads 0 after a reload, or the code macro is written every cycle.
     - Such registers, strobes, valids and counters stay on the unit clock,
       or the gate's enable covers the edge after the condition.
     - Locked bench (BIST stop and code reload runs). Unit benches of
       ``acq_mbist`` and ``acq_regs``.
   * - R2-5
     - medium
     - A gate nested under a unit gate puts its registers a gate and a
       subtree after the unit's own. The branch balance only delays a
       branch's head, so a gap of 0.2 to 0.4 ns stays, against 0.15 ns
       within a group at fast.
     - Every new gate is a sibling of the unit gates on its group's clock,
       with the unit's enable ANDed into its own.
     - The stagger check's spread at fast on the 1.2 layout.

Release 1.3 review
------------------

The spare-cell plan of release 1.3 and the flow's timing against the
sign-off command's were reviewed before layout. The reviewer also found the
utilization, gate-level simulation, the four-state run, crossings, LVS, the
shift false paths and the equivalence checks sound with the spares present,
since their outputs are constant or open. Not checked in that review: whether
the placement step's equivalence proof takes extra registers, tie fan-out
against the library's limit in repair, thread counts and exact rebuilds, and
hold repair in a metal-only fix without spare delay cells. The layout has
since answered the first three: the placement step's equivalence proof
passes with the spares, its checker letting off the 126 spare flops as cells
that only load a net; the spare check finds every tie at 8 loads or fewer on
the final layout; and two clean builds of the commit of record, with the
thread counts fixed, gave the same final database (signoff-07). Each group
carries a delay cell for the fourth.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R3-1
     - high
     - Scan replacement ties the test enable of every
       ``sg13g2_sdfrbpq_1`` to ``scan_en`` and stitching takes every such
       flop into a chain. A spare flop held in reset puts a constant 0 into
       its chain and the shift simulation fails. Kept out of the chains, the
       chain checks fail on "N of M scan flops on the chains".
     - Both scripts skip ``spare_*`` by name. The chain checks count the
       design's scan flops apart from the spares and report the spares as a
       figure.
     - Chain check and shift simulation of every chain on the final design
       (``make scan-sim-final``, signoff-07), with the spares present; its
       bad input with a spare on a chain (``make scan-bad``).
   * - R3-2
     - high
     - Groups 1 to 3 have no ungated leaf. A spare flop on a group root
       arrives a gate and a subtree ahead of the registers, against the
       0.15 ns spread at fast (0.142 ns at release 1.2), and the balance
       stage cannot pad a pin that is kept from buffering.
     - Each spare flop's clock on the output of the unit gate of the
       nearest register before the tree is built, so on a leaf of that
       gate's subtree after it. The spare flops carry no dont-touch.
     - The stagger check's spread at fast (0.111 ns at most, signoff-07).
       The clocks check of the sign-off command. The spare check's clock
       rule.
   * - R3-3
     - medium
     - Groups on the channels' mid-lines leave the register port's cells at
       the north edge (about 350 um) and the cells by the test pins at the
       south edge (up to about 450 um) beyond the 300 um reach, where fixes
       are likeliest.
     - The grid is derived from the rows as cut, with groups in the north
       gap, by the test pins and by the report port, and a cover of every
       row left out of reach.
     - The spare check's largest distance on the final layout (289.4 um,
       signoff-07).
   * - R3-4
     - medium
     - The ECO and final stages read one nominal SPEF at every corner, while
       sign-off reads max RC at slow and min RC at fast (about 11% from
       nominal), so the flow reads hold at fast optimistic, the unsafe side
       for judging a fix. The ECO stage times func at slow only.
     - Both stages read the extraction per corner as sign-off does and time
       every mode at slow and fast. Each figure is compared with the
       sign-off command's.
     - The correlation table of flow and sign-off figures
       (``make timing-correlation``, runs/correlation-02.rst).
   * - R3-5
     - medium
     - The flow repairs antennas with diode cells, which a metal-only fix
       may not add. A few hundred microns of Metal2 on a spare's input can
       exceed the ratio.
     - Two unconnected diodes in each group. A fix repairs by a layer change
       or by a spare diode.
     - The sign-off antenna check on the final layout (signoff-07). The
       integration notes (Spare cells and metal-only fixes).

Release 1.4 review
------------------

The metal-only fix of release 1.4 (RUN refused without a valid code, and
cleared by a BIST) was reviewed before layout against the release 1.3
netlist and layout. The reviewer found sound: the nets that the fix taps
exist in the 1.3 netlist, about ten gates that groups g52 and g60 supply, 35
to 45 nets to reroute against a bound of 60, no TopMetal1 wire on a net that
the fix touches in the 1.3 build, and that a refusal and its clear cannot
come in one cycle, since one access is taken a cycle. Not checked in that
review: the final DEF, timing and hold of the new paths, the four-state
run's ``CTRL`` write, antennas, IR drop and power. The layout has since
answered them (run eco-01): no router, antenna or timing fault; 31 nets
rerouted, of which one (``memories_invalid``) first took a TopMetal1 via
until the fix's routing was held to Metal5; and the four-state bench loads a
code word before it sets ``RUN``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R4-1
     - high
     - ``RUN`` clears only on ``rst_n`` or a ``CTRL`` write. With the code
       loaded and ``RUN`` set, a BIST clears ``CODE_VALID``, but the engine
       starts a capture as soon as ``engine_abort`` falls and searches
       against the BIST background. No ``CTRL`` write comes, so the
       refusal never fires, and the bench's BIST task clears ``RUN`` itself,
       so no run shows it.
     - A BIST clears ``RUN`` where it marks the memories invalid: a nor2 of
       ``RUN``'s next-state gate and ``memories_invalid`` in place of its
       inverter. The interface's BIST row says so.
     - The peaks run with ``RUN`` held set through a BIST (``CTRL`` reads 0
       after the test, no capture starts), which fails on the 1.3 RTL
       (Own checks, Release 1.4 bench changes).
   * - R4-2
     - high
     - Chain 7 is the only chain of 1,626 flops. A flag stitched into a
       chain of 1,627 makes 1,628 against 1,626, two flops apart. The groups
       in reach of the register unit are 414 and 574 um from chain 7's
       nearest group-0 flop.
     - The flag joins chain 7 always, at its nearest group-0 link, with long
       scan nets driven by a spare ``buf_4``; no fallback.
     - The chain check and the shift simulation on the fix's netlist
       (8 chains of 1,627), and shift hold at sign-off (run eco-01).
   * - R4-3
     - medium
     - The bench has twelve runs, the most that the sign-off command
       accepts, in 35.2 s of 40 s. A thirteenth run for the refusal fails
       the design check.
     - The refusal is tested inside the registers run (after power-up and
       after ``rst_n``) and the peaks run (``RUN`` through a BIST), and the
       runs stay under 40 s with the added code loads.
     - The design and bench checks of the fix's configuration, each new
       check seen failing on the 1.3 RTL.
   * - R4-4
     - medium
     - The locked pending list held only ``amur_acq:*``, which does not
       cover another configuration's name, so no open item of a first layout
       of the fix could be listed.
     - The locked pending list now holds ``amur_acq_eco1:*``. The concern
       that the lock wants a limits file of the new name does not hold: a
       configuration named ``amur_acq_eco1`` that includes
       ``amur_acq.limits.toml`` passes it.
     - The lock check of the fix's configuration.
   * - R4-5
     - medium
     - The scan-enable pin of ``code_refused`` is on a net of 8 loads, the
       library's fanout limit. The flag's scan enable there makes 9 and
       fails the electrical check. 832 leaf nets of the scan-enable tree
       carry 8, and six of the list and control gates' leaves near the
       register unit do too.
     - Scan enable and reset are taken from nets with a free load near the
       spare, and the plan fails on any net that the fix leaves above 8
       loads. The flag stays on its list-gate leaf.
     - The plan's fanout check and the electrical check of the fix's
       configuration (run eco-01).

Review of release 2.0
---------------------

Release 2.0 lays the RTL of release 1.4 out again in a 2:1 die of at most
5,195,000 um², as the level ``amur_acq_compact``. The findings on its plan
are entered below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R5-1
     - high
     - The north row of release 1.x (capture 0, capture 1, code, delay 512)
       is 3,039 um of macros in a core 3,204 um wide. The register gap comes
       to about 25 um for 77 pins, against 340 um in release 1.x.
     - The north row is designed again. Delay 512 moves beside the inverse
       stages that it feeds, and the register port and the test pins get
       gaps sized from their pins' routes.
     - The gap widths and pin routes in the floorplan record, and the
       global route overflow at the north edge (place-compact-01: 206.3 um
       gap, 55 nets through it, no overflow in the north row; routed clean
       in signoff-08).
   * - R5-2
     - high
     - Band gaps of 22 um against 127 um. In release 1.x the capture read,
       the inverse pipeline, delay 512 to stage 1 and 67 report bits cross
       band rows. The floorplan generator stops at a band gap under 40 um,
       a setting of release 1.x and not a rule.
     - The floorplan is planned from a crossing count before the first
       layout. Each pipeline stays on one side of a band row where it can,
       and the report registers lie on the report pins' side. The outline
       is never stretched to make room.
     - The crossing count in the floorplan record and the global route
       overflow by layer and by gap (place-compact-01, try 4: 198 and 227
       nets across rows A and B, 77 tracks of overflow); the macro read
       paths on the final layout (close-20, +0.658 ns at sign-off in
       signoff-08). The crossbar's paths were not timed at placement.
   * - R5-3
     - medium
     - A power bar of 125.0 mW would leave 0.08 mW over release 1.3's
       124.92 mW.
     - The locked bar is 127.0 mW, with about 125 mW expected. Spare flops
       keep release 1.3's clock rule on the leaves of unit gates, and the
       hand-off spare map names each flop's gate and the phases in which it
       is open.
     - The goal of the power check (120.63 mW in signoff-08), and the
       spare map with its gate and phase columns (release-07).
   * - R5-4
     - medium
     - The lock holds the release 1.4 benches, so a sign-off at 502d9b2 or
       4db7963 fails its lock check.
     - The first commit of release 2.0 folds the fix into the RTL and the
       benches. The README says that the 1.x commits rebuild with make and
       that their sign-offs of record stand in their run records.
     - The lock step of CI after the fold-in (passing in CI and in
       signoff-08), and the README's release section.
   * - R5-5
     - medium
     - The derivative's views would carry the cell name ``amur_acq``, as
       release 1.4's do, and a chip could take one for the other.
     - The hand-off renames the cell ``amur_acq_compact`` in every view and
       checks that nothing else differs. The integration notes say that it
       is not a drop-in for release 1.x.
     - The hand-off check and its bad inputs (release-07: the name check
       passes on 24 views and fails on its seven bad inputs).
