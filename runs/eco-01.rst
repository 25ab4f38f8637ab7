Sign-off of record, release 1.4 metal-only fix
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 4db7963 in a clean
clone with an empty build folder. It rebuilt release 1.3 from its stage
scripts, applied ``eco/run_refused.patch`` to a copy of the sources and
synthesized that copy, planned the fix on the 1.3 final netlist, edited a
copy of the 1.3 final database, routed the fix's nets alone and ran the
frozen final stage script on the result. The sign-off command then judged
``signoff/amur_acq_eco1.toml`` and every own check ran on the fix. It took
73 minutes and wrote the ``amur_acq_eco1`` rows of
``runs/signoff.csv``.

The rebuilt release 1.3 database was byte for byte that of signoff-07
(synthesized netlist, final DEF and final netlist). A second clean build, of
commit 687cbf9, whose build inputs are those of 4db7963 (``make synth gds
eco-synth eco-gds``), gave the same patched synthesis, plan, fix database,
DEF, netlist and SPEF, byte for byte, and a GDS that differs only in its
library and structure date records (the mask comparison of the two finds no
changed layer).

A first attempt of this run, at 687cbf9, ended its sign-off in the same
verdict, but the disk filled during its own checks, which then failed to
write their files; it was run again whole at 4db7963. Of the commits in
between, the run reads only the pending row of the control mutants, the
held-wiring own check and the Makefile's hand-off targets.

Report lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    14 of 14 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    PASS  clocks       17 of 17 items passed
    OPEN  equiv        5 of 6 items passed
            error registers: 19 of 13035 registers' next states are undecided: u_ifft.g_stage[5].g_twiddle.u_twiddle.im_high_cos[10], ...
            [open: tool: ...]
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN amur_acq_eco1 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

Own checks, in the same run::

    PASS: 8 chains, 13016 flops, 0 problems
    PASS (shift simulation of every chain), PASS (mode-change run)
    PASS four_state: no unknown control output in 3061 cycles after the resets, register write and reads correct
    PASS stagger: slow 0-1 mean 7.062 worst 5.784; slow 1-2 mean 7.035 worst 5.680; slow 2-3 mean 7.090 worst 5.849;
      spread0 0.107; spread1 0.111; spread2 0.078; spread3 0.084; fast 0-1 mean 3.074 worst 2.516;
      fast 1-2 mean 3.066 worst 2.467; fast 2-3 mean 3.064 worst 2.523 ...
    PASS clock_slew: the constraints set no clock-path slew limit
    PASS topmetal2: DEF 0 shapes and 0 lines on TopMetal2 or TopVia2, GDS 0 shapes ...
    PASS utilization: 53.82% (cells 1444212 um2 in 78174 instances, macros 1891610 um2 in 14, core 6198437 um2), target 52% +- 2.0
    PASS ir_drop: VDD 4.3 mV (0.36%) from 6 taps, VSS 8.8 mV (0.73%) from 6 taps at 67.1 mW in shift ...; limit 24.0 mV
    PASS report_latency: cycles from the last inverse-FFT output to each report: 6 6 6, 6 expected
    PASS spares: 63 groups, 1260 spares, 252 ties; 126 of 126 spare flops on leaf nets of their gates
      (shift groups 38/46/24/18); farthest of 76914 cells 289.4 um from group g43 (hold29968), limit 300 um;
      11 spares used by the fix
    PASS compare_masks: placed cells and instances equal, no change outside Metal1 to Metal5 and Via1 to Via4
    PASS rerouted: 31 nets changed, all of them the fix's
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... (make eco-equivalence)

Cone and spares
---------------

``eco/plan.py`` found the taps by function in the 1.3 final netlist and
proved the three edited next states (``run``, the flag and
``reg_rdata[11]``) on the edited netlist's logic before writing 75 edits.
The specification (Release 1.4 fix) gives the taps and the eleven spares,
ten gates of groups g52 and g60 and the flop ``spare_g60_sdfrbpq_0``, now
``u_regs.run_refused$_DFFE_PP0P_``. ``spare_g60_inv_0`` is left out, since
a first routing session found its output pin shut in by release 1.3's held
wiring (DRT-0073) and took ``spare_g60_inv_1`` in its place.

Nets rerouted
-------------

The sign-off command's frozen check counts 31 nets rerouted (goal at most
60), and the project's DEF comparison (``eco/rerouted.py``) gives the same
set: the 10 new nets and 21 nets that gained or lost a pin, among them seven
tie nets of the two groups. No other net's wiring changed, and
``spare_g60_tielo_0`` now drives nothing. The routing session held every
other net as special wiring, took 5 s and ended with no violation and no
antenna fault; the fix's wires come to 6,982 um.

The first layout routed the fix on Metal2 to TopMetal1, as the flow's
stages do, and ``memories_invalid`` took a TopVia1 at (1959.8, 1256.64): the
frozen check failed on TopMetal1 and TopVia1. The fix's routing is now held
to Metal2 to Metal5.

Masks
-----

``scripts/compare_masks.py`` on the two GDS files (``make eco-masks``):
every placed cell and instance equal, and these layers changed::

    layer              GDS        removed     added      XOR (um2)  rule
    Metal1.drawing     8/0             28        37          0.000  may change
    Metal2.drawing     10/0           215       268         85.821  may change
    Via1.drawing       19/0            28        37          1.093  may change
    Via2.drawing       29/0            71        99          5.381  may change
    Metal3.drawing     30/0           168       320        525.136  may change
    Via3.drawing       49/0            18        61          2.852  may change
    Metal4.drawing     50/0            55       159        494.232  may change
    Via4.drawing       66/0            14        36          1.805  may change
    Metal5.drawing     67/0            25        71        681.355  may change
    PASS compare_masks: placed cells and instances equal, no change outside Metal1 to Metal5 and Via1 to Via4

Metal1's changed shapes lie inside the cells' own Metal1 pins, so its mask
does not change. Eight masks change: Metal2 to Metal5 and Via1 to Via4.

Paths of the fix
----------------

Worst slack through any net that the fix touched, each mode at slow and fast
in a session of its own on the final stage's extraction (``make
eco-paths``, on a build whose fix database is byte for byte the run of
record's)::

    mode     corner   setup (ns) through                               hold (ns) through
    func     slow        1.9684 _039768_                                 0.7545 u_regs.code_valid
    func     fast        5.8660 _039768_                                 0.2523 u_regs.code_valid
    shift    slow       37.7030 u_mbist.memories_invalid                 0.7544 u_regs.code_valid
    shift    fast       39.0534 u_mbist.memories_invalid                 0.2523 u_regs.code_valid
    capture  slow       17.4903 _039768_                                 0.7545 u_regs.code_valid
    capture  fast       21.4829 _039768_                                 0.2523 u_regs.code_valid
    mbist    slow        1.9684 _039768_                                 0.7545 u_regs.code_valid
    mbist    fast        5.8660 _039768_                                 0.2523 u_regs.code_valid

The closest setup path through the fix is a hypothesis shadow word's read
into ``reg_rdata[11]`` through the new AND of its nand4 input (1.97 ns at
slow). The flag's own paths have 3.7 ns at slow and its scan links hold
+0.343 ns (``eco1_scan_link``) and +0.346 ns (the collar flop's output) at
fast in shift. No hold repair was needed, so no spare delay cell is used.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (signoff-07)
     - 1.4 (eco-01)
     - reason of a move over 0.05 ns or 0.3 mW
   * - setup, func and mbist, slow
     - +0.732 ns
     - +0.732 ns
     -
   * - setup, shift, slow
     - +7.403 ns
     - +7.403 ns
     -
   * - setup, capture, slow
     - +17.229 ns
     - +17.282 ns
     - +0.052 ns. The worst capture path (``reg_addr[1]`` to
       ``u_regs.hyp_shadow[123]``) is untouched, but the net of its nor2
       ``_085437_`` lost 2.4 fF of coupling (9.06 to 6.63 fF in the final
       stage's extraction) to a wire that the fix rerouted, and another
       shadow bit now has the least slack
   * - hold, every mode, fast
     - +0.116 ns
     - +0.116 ns
     -
   * - power, search window
     - 124.92 mW
     - 124.92 mW (+0.003)
     -
   * - IR drop at the search power
     - 0.56%
     - 0.56%
     -
   * - IR drop in shift (own check)
     - VDD 0.36%, VSS 0.73%
     - VDD 0.36%, VSS 0.73%
     -
   * - stagger, worst pair at fast; group spread at fast
     - 2.467 ns; 0.111 ns
     - 2.467 ns; 0.111 ns
     -
   * - shift groups
     - 3,353 / 3,304 / 3,203 / 3,155
     - 3,354 / 3,304 / 3,203 / 3,155
     - the flag joins group 0
   * - chains
     - 7 of 1,627 and 1 of 1,626
     - 8 of 1,627
     -
   * - utilization
     - 53.82%
     - 53.82%
     -
   * - port skew
     - 0.182 ns
     - 0.155 ns
     - the mean clock arrival that the port budgets take moved with the
       new register (a change of skew, not of slack)
   * - wire length
     - 5,160,836 um
     - 5,165,067 um
     - the fix's 6,982 um, less the old wires of its nets
   * - logic cells of the synthesized netlist
     - 53,591
     - 53,493
     - the patched RTL's own synthesis (files.synth); the layout keeps
       release 1.3's cells
   * - registers
     - 13,015
     - 13,016
     - the flag
   * - bench time of the twelve runs
     - 35.3 s
     - 35.8 s
     - the added code loads and checks
   * - lines and branches covered
     - 98.6%, 98.3%
     - 98.7%, 98.3%
     -
   * - mutants, all and control (both benches)
     - 90%, 80%
     - 90%, 80%
     - the same draw

Equivalence
-----------

The equiv check's proof leaves 19 of 13,035 next states undecided, all bits
8 to 12 of the stage 5 inverse twiddle table's cosine registers
(``u_ifft.g_stage[5].g_twiddle.u_twiddle``), which the fix does not touch.
The fix's netlist keeps release 1.3's synthesis of that table, and the
check compares it with the patched RTL's own synthesis, which maps the
table otherwise (56,424 cells against 56,305). The command's ABC run ends at
its conflict limit with them open, and patience does not raise that limit.
Its rtl check matches them over random cycles. ``make eco-equivalence``
proves the fix's final netlist equal to the patched RTL (EQUIVALENT), and
``signoff/pending`` holds the item as a ``tool:`` row.

Not run or left
---------------

* The internal bench's reset run does not watch the new flag; the
  top-level and unit benches check its reset.
* ``eco/bench_on_release.py`` (``make eco-bench-bad``, 16 minutes) is not in
  CI; it ran once (Own checks, Release 1.4 bench changes).
