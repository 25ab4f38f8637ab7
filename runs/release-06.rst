Release run of 1.4, the metal-only fix
======================================

Release 1.4 is the fix of commit 4db7963 as its sign-off of record eco-01
built it. On that build, in the clone of the run:

* ``signoff run signoff/amur_acq_eco1.toml --release --out
  build/signoff/release`` (34 minutes, beside the hand-off),
* ``make handoff``, ``make handoff-check`` and ``make handoff-bad``.

The release run counts the top-level testbench alone in the mutants check
and admits no open item, so both ``tool:`` rows of the fix fail it. Every
other check passes, the frozen check among them, and the record check finds
the run's figures within 2% of the amur_acq_eco1 rows of
``runs/signoff.csv``.

Report lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    14 of 14 items passed
    PASS  frozen       6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      18 of 18 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 19 of 13035 registers' next states are undecided: u_ifft.g_stage[5].g_twiddle.u_twiddle.im_high_cos[10], u_ifft.g_stage[5].g_twiddle. ... [open: tool: ...]
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    FAIL  mutants      1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent); see /var/cache/amur_acq/build-rec23b/signoff/release/mutants/mutants.c ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq_eco1 (not signed off): 29 passed; failed: mutants, equiv; not applicable: rebuilt, levels, faults

The control draw of the patched RTL is release 1.2's, and the top-level
testbench misses the same eight mutants as at releases 1.2 and 1.3 (91, 92,
93, 94, 97, 99, 100 and 107, all "survived"); of the 30 mutants over all
modules it catches 26 (bar 26), with 1, 6, 19 and 26 surviving. The equiv
check leaves the same 19 twiddle bits undecided as in eco-01. Both items
stand in ``signoff/pending`` as ``tool:`` rows, with the internal bench and
the fix's own equivalence proof standing in.

The release run of release 1.3 was tried again on the rebuilt 1.3 database
(``signoff run signoff/amur_acq.toml --release``), to try its ``tool:`` row
again. It ran after the fix's release run, alone on the machine (30 minutes;
a first attempt beside two other sign-off runs was killed by the system
before it ended), and ended as release-05 did: SIGNOFF FAIL, 29 passed,
failed only the mutants check's control draw at 12 of 20, with the same
eight mutants surviving.

Hand-off
--------

``make handoff`` wrote the fix's views, and ``make
handoff-check`` passed every check::

    PASS handoff_files: GDS, database, DEF, netlist and SPEF equal to the final build; 14 SRAMs merged with the
      kit's geometry (512 labels more than the kit's own); 13141 scan flops, 24 lockup latches, 3016 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3538.080 by 1769.040 um,
      obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block,
      worst 0.0234 ns (slow rpt_second_phase[8] clock to output late)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%
    PASS handoff_spares: 1260 spares in 63 groups, 66 clock nets and 252 tie nets, equal to
      build/eco1/final/amur_acq.def; 11 used by the fix and connected, the others open
    PASS compare_lef: build/handoff/amur_acq.lef equals build/handoff/logs/amur_acq_1.3.lef (173 pins,
      obstructions and header)
    PASS compare_masks: placed cells and instances equal, no change outside Metal1 to Metal5 and Via1 to Via4

``make handoff-bad`` then showed every check failing on its bad inputs, the
two bad spare maps of the fix (a used spare marked free, the use column
dropped) among them, and the LEF comparison failing on its three::

    PASS handoff_bad: every check failed on its 12 bad inputs
    PASS compare_lef: 3 bad inputs fail

Two hand-off checks failed on the first hand-off of the fix, on a working
build, and were changed before this run. The fix's abstract LEF lists the
supply pins first, since the database read back from DEF holds them first,
so a byte comparison with release 1.3's LEF failed although every pin and
obstruction is equal; the comparison is now pin by pin. The tie
``spare_g60_tielo_0``, whose loads the fix took, drives a net without
parasitics, and the constraint check counted it as an unannotated driver; it
now counts such a net with the open outputs. On the nominal hand-off SPEF the
stand-alone constraints read hold at fast +0.090 ns, as for release 1.3.
