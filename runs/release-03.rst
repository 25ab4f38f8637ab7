Release run of 1.2
==================

Release 1.2 is the design of commit b11df73 as the sign-off of record
(signoff-05) built it. On that build, in the clone of the run:

* ``signoff run signoff/amur_acq.toml --release --out build/signoff/release``
  (28 minutes),
* ``make handoff`` and ``make handoff-check`` (beside the release run).

Release run
-----------

Report lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       17 of 17 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      0 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release run fails on one check. At a release the mutants check counts
the top-level testbench alone, which caught 24 of 30 mutants (80%, bar 85%)
and 12 of 20 in control logic (60%, bar 70%). Every other check passed with
the figures of the run of record (setup +0.834 ns at slow, hold +0.111 ns at
fast, 122.7 mW, IR drop 0.49% and 0.53%), and the record check found all 18
recorded figures equal.

The misses are the mutants that only the internal bench can see: the
stagger's delay steps, a clock gate's test enable, an SRAM enable in test
mode, and the new gates' enable terms (``write_active`` and ``group_valid``
in the forward datapath gate, the code write strobe), whose faults change
which cycles a register takes a clock but no port of the block in the
locked bench's runs. The rest are the survivors that no bench catches,
whose reasons the checks note gives (Mutant survivors of release 1.2), and
the lost reset of the hypothesis list, which the internal bench's search
after a reset catches. With the internal bench the run of record caught 27
of 30 (90%) and 16 of 20 (80%). The top-level testbench is locked while the
design is changed for power, so none of these could be answered there;
release 1.1 passed the same bar with 27 of 30 and 16 of 20, on other draws.

Hand-off checks
---------------

::

    PASS handoff_files: GDS, database, DEF, netlist and SPEF equal to the final build; 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13015 scan flops, 24 lockup latches, 2813 clock tree cells
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3538.080 by 1769.040 um, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, VDD and VSS on 6 and 6 taps
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst -0.0211 ns (slow rpt_best_phase[8] clock to output early)
    PASS handoff_sdc: 12 constraint files stand alone, match every name and give the sign-off worst slacks within 1%

Worst slacks from the stand-alone constraints on the hand-off netlist and
SPEF equal those of the sign-off constraints read the same way in every
mode and corner: setup +0.687 ns at slow and hold +0.089 ns at fast in func
and mbist. These rest on the hand-off SPEF, a single nominal extraction, so
hold at fast reads under the sign-off command's +0.111 ns, which extracts at
minimum RC there.

Not done: the abstract was placed in an empty die but no wire was routed to
its pins, and the kit's extra DRC rules did not run on this GDS
(runs/drc-01.rst).
