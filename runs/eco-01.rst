Sign-off of record, release 1.4 metal-only fix
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 687cbf9 in a clean
clone with an empty build folder. It rebuilt release 1.3 from its stage
scripts, applied ``eco/run_refused.patch`` to a copy of the sources and
synthesized that copy, planned the fix on the 1.3 final netlist, edited a
copy of the 1.3 final database, routed the fix's nets alone and ran the
frozen final stage script on the result. The sign-off command then judged
``signoff/amur_acq_eco1.toml`` and every own check ran on the fix. It took
@MINUTES@ minutes and wrote the ``amur_acq_eco1`` rows of
``runs/signoff.csv``.

The rebuilt release 1.3 database was byte for byte that of signoff-07
(final DEF and netlist). A second clean build of 687cbf9 (``make synth gds
eco-synth eco-gds``) gave @DETERMINISM@.

Report lines::

@REPORT@

Own checks, in the same run::

@OWN@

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
eco-paths``)::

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
@TABLE@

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
