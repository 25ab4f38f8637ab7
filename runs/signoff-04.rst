Full sign-off of the first release 1.2 layout, in a grown outline
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 80f6a3f in a clean
clone with an empty build folder, in 53 minutes. It ended in SIGNOFF PASS
(29 checks) with every own check passing, but it is not the run of record
of release 1.2: the floorplan stage derived the outline from the
synthesized cell area at 52%, as at freeze, and the 575 cells of the gates
moved it to the next size on the 2:1 grid, a die of 3,568.32 by 1,784.16 um
(6,366,454 um2, 1.7% more than release 1.1's 3,538.08 by 1,769.04 um).
Release 1.2 keeps the outline of release 1.1, so the floorplan now takes it
from ``DIE_SIZE`` in ``flow/settings.tcl``, and the run of record is
signoff-05.

Report lines (all passed)::

    PASS  slack        72 of 72 items passed
    PASS  clocks       17 of 17 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    SIGNOFF PASS amur_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS stagger: ... spread0 0.085; spread1 0.134; spread2 0.134; spread3 0.131; fast 0-1 mean 3.089 worst 2.528;
      fast 1-2 mean 3.060 worst 2.475; fast 2-3 mean 3.050 worst 2.479 ...
    PASS utilization: 52.15% (cells 1396516 um2 in 74369 instances, macros 1891610 um2 in 14, core 6305367 um2)
    PASS ir_drop: VDD 7.1 mV (0.59%) from 6 taps, VSS 5.5 mV (0.46%) from 6 taps at 65.3 mW in shift

Figures of the sign-off command: setup +0.859 ns at slow (a read of inverse
stage 0's delay memory into its collar), hold +0.124 ns at fast, 121.25 mW
in the search workload at typical (sequential 58.86, clock network 17.99,
combinational 12.61, macros 31.78 mW), static IR drop 0.50% on ``VDD`` and
0.55% on ``VSS``. Mutants: 86.7% and 80% with the internal bench; the
top-level testbench alone caught 80% and 60%.

With the outline of release 1.1 the same design reads setup +0.757 ns
(band 7's read, as in release 1.1), which signoff-05 records with the fixes
that followed.
