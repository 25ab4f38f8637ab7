Hand-off views and their checks
===============================

The hand-off views were written from the routed build in the cache folder
``build-handoff`` (final stage: 80,859 cells, no router, antenna or wiring
fault) and read each one back with ``make handoff-check``. Every check
passes. ``make handoff-bad`` shows each check failing on a bad copy of its
view.

The build's stage stamps were made while ``flow/handoff.tcl`` still counted
among the stage inputs, so a plain ``make handoff`` would have rebuilt the
layout from the floorplan on. The stage files were therefore passed as old::

    make -o build/final/amur_acq.odb -o build/gds/amur_acq.gds handoff
    make handoff-check
    make handoff-bad

The views took half a minute, the checks 14 minutes (12 of them for the 24
timing sessions of the constraints) and the bad inputs six.

Results
-------

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result
   * - GDS, database, DEF, netlist, SPEF
     - equal to the final build, SRAM geometry against the kit
     - equal; 14 SRAMs with the kit's geometry on every layer; 14,210 scan
       flops, no other flop, 24 lockup latches, 2,962 clock tree cells
   * - LEF
     - read and placed once in an empty die, against the DEF
     - 171 signal pins equal to the DEF and on their edges; 3,689.28 by
       1,844.64 um; obstructions on Metal1 to TopMetal1 only; VDD and VSS
       each on its six taps
   * - Liberty
     - port classes, arcs against the block's own port timing
     - 852 arcs within 30 ps or 1%, worst 20.5 ps
   * - SDC
     - stand alone, every name matched, worst slacks against sign-off
     - 12 files, worst slacks within 0.07%; every driver has parasitics

The SPEF is the final stage's one extraction at nominal RC. Views and
slacks below all use it.

A few arcs against the block's own timing at the ports (zero clock and data
slew, 20 fF on the outputs, rising data), in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - view
     - block
   * - slow
     - ``clk`` to ``rpt_valid``, early / late
     - 5.092 / 5.300
     - 5.113 / 5.281
   * - slow
     - ``smp_i[0]`` setup / hold
     - -0.375 / 0.582
     - -0.375 / 0.583
   * - typical
     - ``clk`` to ``rpt_valid``, early / late
     - 3.174 / 3.318
     - 3.187 / 3.306
   * - typical
     - ``smp_i[0]`` setup / hold
     - -0.271 / 0.400
     - -0.270 / 0.401
   * - fast
     - ``clk`` to ``rpt_valid``, early / late
     - 2.136 / 2.236
     - 2.144 / 2.229
   * - fast
     - ``smp_i[0]`` setup / hold
     - -0.208 / 0.299
     - -0.207 / 0.299

The model's early and late clock-to-output arcs lie up to 0.4% outside the
block's early and late arrivals, since the view is written by the layout
tool's timer and the block is timed in OpenROAD.

Worst slacks of the hand-off constraints and of the sign-off constraints,
each in a fresh OpenROAD session on the hand-off netlist and SPEF, in ns
(setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow, hand-off
     - slow, sign-off
     - fast, hand-off
     - fast, sign-off
   * - func
     - 0.8338 / 0.3240
     - 0.8338 / 0.3240
     - 2.9985 / 0.1022
     - 2.9985 / 0.1022
   * - shift
     - 10.3832 / 0.3241
     - 10.3897 / 0.3241
     - 18.0259 / 0.1022
     - 18.0259 / 0.1022
   * - capture
     - 17.7775 / 0.3240
     - 17.7775 / 0.3240
     - 18.9295 / 0.1022
     - 18.9295 / 0.1022
   * - mbist
     - 0.8338 / 0.3240
     - 0.8338 / 0.3240
     - 2.9985 / 0.1022
     - 2.9985 / 0.1022

Typical matches as well. The one difference, 6.5 ps of shift setup at the
slow corner, comes from the register that each timer takes for the mean
clock arrival (see below).

Port budgets as plain delays
----------------------------

The first constraint files resolved the mean clock arrival into figures:
each delay with a reference pin became a plain delay on the clock, shifted
by the register's late arrival (inputs for setup, outputs for hold) or
early arrival. Ten of the 24 worst slacks then missed 1%:

.. list-table::
   :header-rows: 1

   * - mode, corner, slack
     - plain delays
     - reference pin kept
     - sign-off
   * - shift, slow, hold
     - -0.4030
     - 0.3241
     - 0.3241
   * - capture, slow, hold
     - 0.1203
     - 0.3240
     - 0.3240
   * - func, typical, setup
     - 2.2611
     - 2.5795
     - 2.5795

The worst of them were port paths. With a reference pin the timer gives
back the pessimism of the clock path that the reference register shares
with the port's own register, which a plain delay cannot carry. On the
shift outputs that path runs through the stagger's delay steps, so the
credit reached 0.73 ns (``reg_rdata[28]`` at the slow corner). The files
now keep ``-reference_pin`` with the register named, and list its arrival in
their head for tools without it.

The layout tool and OpenROAD take different registers as nearest the mean,
because the layout tool counts only edge-triggered registers. In shift at
the slow corner it takes
``u_ifft.g_stage[1].g_ram.u_delay.u_collar.read_a[21]$_DFF_P_/CLK``, and
sign-off in OpenROAD the lockup latch pin ``scan_lockup_4_2/GATE_N``. A trial
that wrote the files in OpenROAD matched all 24 slacks exactly. The files
written by the layout tool differ by the 6.5 ps above and are kept.

Bad inputs
----------

::

    gds_unmerged_sram: RM_IHPSG13_1P_64x64_c2_bm_bist differs from the kit's layout on 1/0 5/0 ...
    lef_moved_pin: pin rpt_valid: LEF (3688.56, 381.22, ...), DEF (3688.56, 376.22, ...)
    liberty_slow_delays_in_fast_view: fast: rpt_valid rise clock to output early 5.0920 ns in the view, 2.1444 ns in the block
    liberty_arc_on_reset: slow: asynchronous or test pin rst_n has arcs [('clk', 'setup_rising')]
    sdc_source: func_slow: line 1385 sources a file
    sdc_unmatched: func_slow: [WARNING STA-0363] pin 'u_no_such_register/D' not found.
    sdc_period: func_slow setup slack -2.0363 ns against 0.8338, more than 1% apart

Open and unchecked
------------------

* The GDS merge joins cells of the same name from the five SRAM layouts.
  The geometry of every macro equals the kit's, but each two-port macro
  carries 256 labels more than the kit's own (``B_BLC_SEL`` and
  ``B_BLT_SEL`` on 10/25), and shared cells hold equal vias twice. DRC and
  LVS judged this file. The merge was left as it is.
* Only the nominal extraction exists. The slow and fast views are made with
  nominal RC, where sign-off takes maximum and minimum RC.
* The Liberty views are of func mode only. Scan and test pins carry no arc,
  and shift and capture are covered by the constraint files with the
  netlist.
* The LEF was loaded and placed, not routed to. No chip wire was taken to a
  pin through the openings of the obstructions.
* The stage stamps of this build still list ``flow/handoff.tcl``. A later
  build made with this Makefile needs no ``-o``.
