release-09 Sign-off and hand-off of release 2.2
===============================================

Release 2.2 is laid out again from synthesis (runs/signoff-09.rst). Two
clean clones under the work folder, each with its own build folder in the
cache:

* Clone A at ca3f5d2, ``make signoff SIGNOFF_FLAGS=--record`` (run
  signoff-09, 83 minutes beside other work), then ``make handoff`` (6.8
  minutes), from whose folder ``scripts/check_handoff_layout.py --write``
  wrote ``runs/handoff-2.2-layout.sha256``. On the same build ``make
  stagger-bad``, ``make mbist-restart-bad`` and ``make unit-bad`` ran.
* Clone B at 25890e1, which holds the record figures, the manifest and the
  restart bench as a further bench of the sign-off configuration: ``make
  signoff`` with the record check (93 minutes, beside CI and the release run), then ``make
  handoff``, ``make handoff-check`` and ``make handoff-bad``.

Commit 25890e1 holds every input of the release's build and sign-off;
later commits change a bad input of CI's chain step, CI's tool list, the
tools note, documents and run records. The final DEF, final netlist and
corner SPEFs of clone A, clone B and the development build are byte-equal.

Sign-off
--------

Clone B, the record check comparing every figure with ``runs/signoff.csv``
as committed (the figures of signoff-09)::

    PASS  lock         3 of 3 items passed
    ...
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    ...
    PASS  slack        72 of 72 items passed
    ...
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS amur_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the restart bench among the benches, coverage is 99.2% of lines and
98.5% of branches (98.5% and 97.9% by the top-level bench alone), and the
mutants check catches 90% of all and 80% of control mutants (16 of 20; 95
by ``mbist_restart_tb.quick``). The survivors are 1, 6 and 26 of all and
the lost resets 91, 92, 94 and 100 of control, which the internal bench's
reset run catches on the RTL (its bad sources include the lost reset of
bank 0's collar ``expected``, 100).

Then every own check passed but the stagger check, OPEN on its listed miss
(excerpts)::

    PASS: 8 chains, 13017 flops, 0 problems
    8222 cycles of 40.0 ns, 0 chains failed, 0 SRAM clock pulses
    PASS four_state: no unknown control output in 3061 cycles after the resets, register write and reads correct
    PASS mbist_restart: every rise after a stop started a whole test that ended in mbist_done
    OPEN stagger: slow rise-to-fall 0.000 ns, listed in signoff/pending (... slow rise-to-fall 0.000
      (means 2.075, groups 3-0); fast rise-to-fall 9.783 (means 10.150, groups 0-3) ...)
    PASS utilization: 64.66% (cells 1428697 um2 in 75910 instances, ...)
    PASS ir_drop: VDD 3.6 mV (0.30%) from 6 taps, VSS 4.3 mV (0.36%) from 6 taps at 66.2 mW in shift
    PASS spares: 49 groups, 980 spares, 196 ties; ... farthest of 74930 cells 290.4 um from group g34, limit 300 um
    PASS clock_activity: 307 of 7640 flops clocked at the full rate hold still (13115 flops in all), 1.605 mW;
      48 of the still flops are spare cells; 259 of the design, at most 1000

Bad inputs
----------

On clone A's build::

    empty pending list: failed as it must
      FAIL stagger: slow rise-to-fall 0.000 ns (limits: offset >= 2.00 ns, rise to fall >= 2.00 ns, ...)
    pulse start: failed as it must
      FAIL fall in the first cycles, rise 1 cycle later: no mbist_done within 25000 cycles of the second rise
    PASS  mbist acq_mbist.sv 'assign start = rise && !test_mode;' failed as it must:
      FAIL restart 1 cycles after a stop in ENTRY: no mbist_done within 25001 cycles of the second rise
    PASS  mbist acq_mbist.sv 'mbist.en <= 1'b0;' failed as it must:
      FAIL restart 1 cycles after a stop in EXIT: mbist_done 7 cycles after the second rise, expected a whole test ...
    7 passed, 0 failed   (make unit-bad: twiddle 2, mbist 2, ifft 1, ctrl 2)

CI's first run at 47cfc58 failed one step, ``scan-faults``: the chain
check's bad input that moves the last flop of chain 0 onto chain 1 was not
caught, since chain 0 now holds 1,628 flops and the others 1,627, so the
move left the lengths within one. The bad input now moves the flop from a
shortest chain to a longest one (1,626 to 1,629), and the check fails on it
as it must (commit 3569ed6).

Hand-off
--------

Clone B, ``make handoff`` (9.5 minutes) and ``make handoff-check`` (19
minutes)::

    PASS handoff_names: 24 views under amur_acq_compact equal to the signed-off views of amur_acq but for the name lines
    PASS handoff_files: 14 SRAMs merged with the kit's geometry (512 labels more than the kit's own); 13115 scan flops, ...
    PASS handoff_lef: 171 signal pins equal to the DEF and on their edges, size 3223.200 by 1610.280 um, ...
    PASS handoff_liberty: 3 views with every port in its class, 852 arcs within 30 ps or 1% of the block, worst 0.0287 ns ...
    PASS handoff_sdc: 12 constraint files stand alone, match every name, count from the sign-off's reference registers
      and give the sign-off worst slacks within 1% on their corners' parasitics
    PASS handoff_spares: 980 spares in 49 groups, 58 clock nets and 196 tie nets, equal to ...
    PASS handoff_layout: 9 layout views equal to runs/handoff-2.2-layout.sha256

The layout check holds clone B's views to the manifest written from clone
A's. ``make handoff-bad`` (11 minutes) saw every check fail on its 24 bad
inputs (``PASS handoff_bad: every check failed on its 24 bad inputs``),
the layout check's two among them against the new manifest. The func and
mbist constraint files no longer set a value behind the BIST enable's
synchronizer.

Release run
-----------

``signoff run signoff/amur_acq_compact.toml --release --out
build/signoff/release-22`` on the development build, whose layout is
byte-equal to the clones' (43 minutes)::

    FAIL  mutants      1 of 2 items passed
            fail control: 55 % (at least 70), 11 of 20 caught (2 others proved equivalent) [open: tool: ...]
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL amur_acq_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed. At a release the top-level bench alone counts:
all mutants 86.7% (survivors 1, 6, 19 and 26), control 55%, with the misses
91, 92, 93, 94, 95, 98, 100, 101 and 108 that the pending row names. The
``tool:`` row was tried again as the lock's note asks, and stays.

CI
--

``.ci/run`` on a clean clone at 3569ed6 with an empty HOME: 19 of 19 steps
passed in 37 minutes (wall 2,225 s), beside the release run and clone B's
own checks on the same machine. The first CI at 47cfc58 failed only
``scan-faults`` (Bad inputs above). Again at 7e4c7b6, alone on the machine:
19 of 19 in 31 minutes (wall 1,842 s); function checks 1,343 s, the bench
lane 1,842 s with the internal bench's bad inputs at 1,127 s, the
longest step. CI is over its aim of 20 minutes; the cause of the internal
bench's slower bad inputs (660 s at release 2.1) was not looked for.
