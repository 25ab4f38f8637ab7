signoff-09 Sign-off of record, release 2.2
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ca3f5d2 in a clean
clone with an empty build folder. Release 2.2 changes the BIST controller
(a rise of ``mbist_en`` while a stopped test winds down is kept until the
controller is idle, and a stop in its last cycles is kept too), drops the
func and mbist case analyses on the BIST enable's synchronizer output, so
that the paths it launches are timed and repaired, and holds the shift
stagger's rising edges against the falling ones. The run synthesized the
RTL again, laid it out on release 2.0's floorplan with its flow, judged
the result with ``signoff/amur_acq_compact.toml`` and ran the project's own
checks. It wrote ``runs/signoff.csv`` again for ``amur_acq_compact``.

The development build of the same inputs, stage by stage in the working
tree, gave the same synthesized netlist, final DEF, final netlist and
corner SPEFs byte for byte.

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  sdc          43 of 43 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  33 of 33 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS amur_acq_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Goals::

    pass bench_snapshot_cycles: 3.5859e+05 (at most 3.5881e+05)
    pass die_area_um2: 5.1903e+06 (at most 5.195e+06)
    pass power_mw: 121.39 (at most 127)
    pass setup_slack_func_slow_1p08V_125C_ns: 0.63992 (at least 0.5)
    pass setup_slack_mbist_slow_1p08V_125C_ns: 0.63992 (at least 0.5)

Other figures: 53,354 logic cells and 13,017 registers (size check),
56,181 synthesized cells, 121.39 mW in the search window (typical corner),
static IR drop 0.487% on VDD and 0.478% on VSS, coverage 98.5% of lines and
97.9% of branches, mutants 90% of all and 75% of control with both benches.

The mutants check draws one new control mutant in the changed controller,
95 (``u_mbist.start_request`` stuck at 0), which neither the top-level
bench nor the internal bench catches: their BIST runs never raise
``mbist_en`` within a stopped test's wind-down. The restart bench at the
block's pins catches it (``make mbist-restart``), so from the next commit
the sign-off configuration runs it as a further bench with ``+quick`` (a
whole test and two restarts). The other survivors with both benches are
lost resets 91, 92, 94 and 100, which the internal bench's reset run
catches on the RTL.

Own checks, in the same run::

    PASS: 8 chains, 13017 flops, 0 problems
    8222 cycles of 40.0 ns, 0 chains failed, 0 SRAM clock pulses
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3061 cycles after the resets, register write and reads correct
    PASS mbist_restart: every rise after a stop started a whole test that ended in mbist_done
    OPEN stagger: slow rise-to-fall 0.000 ns, listed in signoff/pending (limits: offset >= 2.00 ns,
      rise to fall >= 2.00 ns, fast spread <= 0.15 ns; slow 0-1 mean 8.051 worst 6.664; slow 1-2 mean 7.046
      worst 5.685; slow 2-3 mean 7.063 worst 5.739; spread0 0.098; spread1 0.045; spread2 0.071; spread3 0.080;
      fast 0-1 mean 3.495 worst 2.874; fast 1-2 mean 3.088 worst 2.502; fast 2-3 mean 3.047 worst 2.487;
      slow rise-to-fall 0.000 (means 2.075, groups 3-0); fast rise-to-fall 9.783 (means 10.150, groups 0-3) ...)
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...
    PASS utilization: 64.66% (cells 1428697 um2 in 75910 instances, macros 1891610 um2 in 14, core 5135115 um2),
      at least 64%, target 65% + 2.0
    PASS ir_drop: VDD 3.6 mV (0.30%) from 6 taps, VSS 4.3 mV (0.36%) from 6 taps at 66.2 mW in shift
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected
    PASS spares: 49 groups, 980 spares, 196 ties; 98 of 98 spare flops on leaf nets of their gates
      (shift groups 22/28/26/22); farthest of 74930 cells 290.4 um from group g34, limit 300 um
    PASS clock_activity: 307 of 7640 flops clocked at the full rate hold still (13115 flops in all), 1.605 mW;
      48 of the still flops are spare cells; 259 of the design, at most 1000

The whole run took 83 minutes, with a function check and a hand-off check
of the development build running beside it for part of the time.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at fast
   * - func
     - +0.640 ns, ``u_regs.reg_ack`` to ``u_regs.reg_rdata[1]``
     - +0.122 ns, inverse stage 2's output into stage 3's scan input
   * - shift
     - +6.875 ns, ``u_mbist.mbist[13]`` to ``scan_out[0]``
     - +0.122 ns, as func
   * - capture
     - +16.487 ns, ``reg_addr[3]`` to ``u_regs.reg_rdata[20]``
     - +0.122 ns, as func
   * - mbist
     - +0.640 ns, as func
     - +0.122 ns, as func

The paths launched by the BIST enable's synchronizer
(``u_mbist_en_sync.sync_stage2``), which no mode timed in release 2.1, are
timed in func and mbist: 60 endpoints, worst setup +2.33 ns at slow (into
``u_mbist.address``), worst hold +0.21 ns at fast (into ``u_mbist.mbist[0]``),
and the sequencer gate's enable check with +1.19 ns of setup at slow and
+0.46 ns at fast and at least +5.16 ns of hold (OpenSTA on this run's
SPEFs, both modes alike).

Stagger
-------

The stagger check holds the rising edges to 2 ns (worst pairs 2.487 ns at
fast, 5.685 ns at slow) and every edge at fast (closest rise to fall
9.783 ns). At slow, group 3's rising window (23.38 to 26.29 ns) and group
0's falling window (23.39 to 24.23 ns) overlap by 0.848 ns; the group means
are 2.075 ns apart. That miss is listed in ``signoff/pending`` (run
stagger-02), and the check's line is ``OPEN``.

The ``scan_en`` window on this layout (``scripts/scan_enable_window.tcl``,
each corner's SPEF): group 3's delayed clock falls 45.4 ns after the last
rising edge at slow, ``scan_en`` reaches the earliest root mux 5.9 ns and
the last scan or gate enable 11.3 ns after its pin (2.1 and 4.2 ns at
fast), so the tester's window of at least 5 ns after the stopped period
begins and 10 ns before the next rising edge holds. On release 2.1's
layout the last enable was 11.9 ns after the pin; the documents still gave
release 1.0's 5.4 ns (run signoff-05) until this release.
