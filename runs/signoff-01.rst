First whole sign-off
====================

``make signoff`` at commit fc5c1a6 rebuilt every stage from the committed
files and ran the sign-off command on the routed design (slow, typical and
fast corners; func, shift, capture and mbist). Report lines::

    PASS  slack        72 of 72 items passed
    PASS  clocks       17 of 17 items passed     (150 listed registers are not held to the mean arrival)
    PASS  electrical   37 of 37 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  ir           2 of 2 items passed       (VDD 0.64%, VSS 0.68% against 1.6%)
    PASS  lvs          14 of 14 items passed
    FAIL  crossings    4 of 6 items passed       7391 crossings with no [[crossing]] entry
    FAIL  mutants      1 of 2 items passed       all: 25 of 30 caught (at least 26)

Worst slacks from its timing: setup +0.92 ns at slow in func and mbist,
+10.6 ns in shift and +18.2 ns in capture; hold +0.11 ns at fast in every mode.

Diagnosis and fixes:

* Crossings: the configuration listed no crossing yet. Every crossing that the
  check drafted was entered with its scheme and reason (Gray pointer and
  the two port requests as synchronizers, the FIFO entries and the register
  address and data as qualified, the resets and the FIFO's reset requests as
  resets), commit 48502a6. A re-run of the check passed 14 of 14 items.
* Mutants: a lost reset of the control unit's buffers-free flag survived,
  because every reset in the bench came after the first stage had freed the
  capture buffers. The resets run now resets the engine right after a
  transform starts and requires the next capture to start (commit 7cc3f8c);
  the mutant fails there, and a re-run of the check passed both items.
* DRC: the main rules and four of six extra-rule parts found no marker; two
  extra-rule parts were still running after about 115 minutes when the run was
  stopped, so the check has no verdict (listed as open).

The project's own checks on the same layout: chain report, shift simulation,
four-state simulation, clock-path slew, utilization (50.8%), shift IR (VDD
0.46%, VSS 0.86% at 76.6 mW) and report latency (6 cycles) pass. The
TopMetal2 check first failed on the clock tree's non-default rule, which names
TopMetal2 but draws nothing there; it now passes over the rules section. The
stagger check fails at the fast corner on the worst pair of flops (1.77 ns
against 2 ns), with mean offsets of 2.28 to 2.39 ns (listed as open).
