bench-02: top-level testbench of release 1.2
============================================

Commit e9dd741, on the RTL of b11df73 and the netlists of the 1.2 layout.
Two sign-off runs of the function checks: the bench, gate-level and coverage
checks, and the mutants check with the top-level testbench alone (the
configuration without its extra bench, as a release counts it).

The bench had ten runs. It now has twelve: ``test=empty_list`` and
``test=scan_search`` answer the two mutants of class (a) in the checks note
(Mutants of release 1.2). The ten runs of release 1.1 are unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 139 s
           note: lines: 98.6% by the design's own bench alone, which is what binds at a release
           note: branches: 98.3% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 553 s

   FAIL  mutants      1 of 2 items passed, 623 s
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

Each of the 24 gate-level items passes on the synthesized or the final
netlist from three random starts and from all ones. The twelve runs took
35.2 s of simulation together (figure ``rtl_simulation_s``), against the
bench's time-out of 40 s. The two new runs took 3.2 s and 3.9 s of wall
time on a loaded machine.

.. list-table:: Top-level testbench alone, seed 0
   :header-rows: 1

   * - draw
     - release 1.1 bench (release-03)
     - release 1.2 bench
     - bar
   * - all
     - 24 of 30
     - 26 of 30
     - 26
   * - control
     - 12 of 20
     - 12 of 20
     - 14

Mutant 3 (group 3's delay step inverted) is caught by ``test=scan_search``
and mutant 5 (the committed list never reset) by ``test=empty_list``. The
eight control misses are all of class (b); see the checks note and
``signoff/pending``.
