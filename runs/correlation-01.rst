correlation-01 Flow timing against sign-off
============================================

The ECO and final stages timed every corner on one nominal SPEF, and the ECO
stage timed func at slow only. Sign-off extracts once and reads the SPEF with
its capacitance scaled to 1.12 at slow and 0.88 at fast, one mode and corner a
session. The stages were compared with sign-off first on the layout of the
release 1.2 build (commit f69bb74), and then on the layout that the changed
flow made from it at commit 30c2618. The sign-off run on that layout is
``build/signoff/corr-1`` (``--only timing``).

Causes
------

The release 1.2 layout was timed in single sessions of the layout tool, one
change at a time, and its clock and data paths were compared stage by stage
with sign-off's reports.

* Via resistance. The platform's ``setRC.tcl``, which every stage sources for
  its estimates, sets the via layers to 2 ohm (TopVia1 0.4, TopVia2 0.22), a
  tenth of the kit's LEF. The extraction takes via resistance from those
  layers, so the flow's SPEF had a per-net resistance a median 4.3 times below
  sign-off's. With the kit's values put back the median ratio is 1.004.
* Corner scaling. At slow the flow read capacitance 12% lighter than sign-off,
  and at fast 12% heavier. The clock tree under the east gate, which clocks
  band 7's read registers, is long and heavily loaded, so its capture arrival
  came out 0.28 ns early and the read path lost setup slack.
* Cell Liberty. Sign-off reads the cells' Liberty from the flow platform
  (release 0.1.3); the flow reads the kit's 0.1.4, whose pin capacitances are
  ranges. Early and late arrivals then drift apart. On sign-off's own SPEF,
  band 7's launch came 0.065 ns later and its capture 0.082 ns earlier, and
  func setup at slow read 0.684 ns against 0.803 with the platform's copy.
* Extraction engine. With the same rules, the layout tool's extraction gives
  3.0% more capacitance than sign-off's in total. Short nets account for most
  of it: 14.5% more on nets under 2 fF, 4% on nets under 20 fF and under 1%
  above 50 fF. The engine cannot be chosen with OpenROAD's options.
* Joint inputs. The layout tool times the two inputs of a stagger root mux,
  which both carry clk, as switching together. The mux then reads 0.016 ns
  later on the late side and 0.013 ns earlier on the early side than in
  sign-off's timer.
* Output delays against a reference pin. For setup, the layout tool takes
  the reference register's early arrival and adds reconvergence credit.
  Sign-off's timer takes the late arrival with no credit. In shift at slow
  that is 0.39 ns on ``rpt_exp[0]``, with the same register
  ``u_fft.g_bank[2].u_bank.u_collar.bus[13]$_DFF_PP0_/CLK`` on both sides:

::

  layout tool   51.3902 ^ u_fft.g_bank[2].u_bank.u_collar.bus[13]$_DFF_PP0_/CLK
                 0.8135   clock reconvergence pessimism
                35.9537   data required time
  sign-off      52.5915 ^ u_fft.g_bank[2].u_bank.u_collar.bus[13]$_DFF_PP0_/CLK
                 0.0000   clock reconvergence pessimism
                36.3415   data required time

On sign-off's SPEF and the platform's Liberty, the layout tool read func setup
at slow 0.803 ns and hold 0.301 ns, against sign-off's 0.834 and 0.301. With
joint inputs off it read 0.836 ns. On its own extraction (kit vias, scaled) it
reads 0.716 ns, and 0.800 ns with the tool's older extraction engine.

The 0.28 ns that the release 1.2 ECO stage read on band 7's macro clock came
from the retap's aim, not from a mix of corners. The retap moved the tap to
aim the macro 0.5 ns ahead of its read registers (4.178 - 0.5 = 3.678 ns at
slow, on the old reading). Every session of the routed layout puts it at
3.959 ns, because the prediction leaves out the wire that the moved tap
gains. The multi-corner session of the final stage read band 7 at slow
exactly as a session with slow alone (3.949 ns on sign-off's SPEF). The new
ECO run still lands its moves 0.04 to 0.10 ns later than aimed:

::

  macro tap: u_fft.g_bank\[1\].u_bank.u_sram.u_macro   4.170 ns at slow, read registers  4.501, moved up   (routed 4.098)
  macro tap: u_fft.g_bank\[7\].u_bank.u_sram.u_macro   4.064 ns at slow, read registers  4.389, moved up   (routed 3.959)
  macro tap: u_ifft.g_stage\[1\]...u_sram.u_macro      3.888 ns at slow, read registers  4.238, moved up   (routed 3.775)

Fix
---

Both stages now extract with the kit's via resistance from the technology
LEF, write the nominal SPEF and its slow (1.12) and fast (0.88) copies, and
time with the platform's cell Liberty. The ECO stage makes its retap and
load-limit upsizing with slow and fast loaded, each on its own SPEF. After
routing, each stage extracts again and times every mode at slow and fast in a
session of its own. In that session the SPEF is read before and after the
constraints, so that the port budgets' mean arrival sees the wires. The
results go to ``slacks.tsv`` and ``macro_clocks.tsv``, with the paths under
``timing/MODE_CORNER/``.

A single session with all four modes did not serve. Scenes made by
``define_scene`` took no SPEF from ``read_spef -corner``, and reading the
constraints again dropped the test modes' scenes. Shift hold read -2.8 ns
there. The ECO stage now moved three taps where release 1.2 moved four (band
2 stays), and upsized no cell.

Results
-------

``python3 scripts/timing_correlation.py --signoff build/signoff/corr-1`` at
commit 30c2618. Slacks are in ns, and the marks give the difference from
sign-off.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ECO / final / sign-off
     - hold ECO / final / sign-off
     - over 0.05 ns
   * - func slow
     - 0.716 / 0.716 / 0.834
     - 0.295 / 0.295 / 0.301
     - setup -0.118
   * - func fast
     - 3.066 / 3.066 / 3.109
     - 0.110 / 0.110 / 0.111
     -
   * - shift slow
     - 6.671 / 6.671 / 7.165
     - 0.319 / 0.319 / 0.324
     - setup -0.494
   * - shift fast
     - 16.544 / 16.544 / 16.736
     - 0.117 / 0.117 / 0.114
     - setup -0.193
   * - capture slow
     - 17.725 / 17.725 / 17.792
     - 0.295 / 0.295 / 0.301
     - setup -0.067
   * - capture fast
     - 19.025 / 19.025 / 19.040
     - 0.110 / 0.110 / 0.111
     -
   * - mbist slow
     - 0.716 / 0.716 / 0.834
     - 0.295 / 0.295 / 0.301
     - setup -0.118
   * - mbist fast
     - 3.066 / 3.066 / 3.109
     - 0.110 / 0.110 / 0.111
     -

All 32 macro clock arrivals (14 SRAMs, A_CLK and B_CLK, slow and fast) agree
within 0.018 ns across the three columns. Band 7 reads 3.959 / 3.959 / 3.951
ns at slow and 1.579 / 1.579 / 1.581 at fast. Before the change, on the
release 1.2 build, the final stage read func setup at slow 0.659 ns (band 7's
read path, sign-off 0.842 on that path) and hold at fast 0.089 ns (sign-off
0.111). Band 7's read path now reads 0.815 ns.

Every flagged row flags setup, and each time the flow reads less slack than
sign-off, which is the safe side. Hold agrees within 0.006 ns in every mode
and corner.

* func and mbist at slow: ``u_ctrl.reset_hold[2]`` to
  ``u_ifft_middle_gate.u_cell/GATE`` in all three. Of the 0.118 ns, 0.087
  comes from the extraction engine and 0.031 from joint inputs.
* capture at slow: ``reg_addr[0]`` to ``u_regs.reg_rdata[25]``. On sign-off's
  SPEF the flow read 17.799 (+0.007), so this one is the extraction engine's
  alone.
* shift at slow and fast: ``u_peak.rpt_exp[0]`` to the port ``rpt_exp[0]``.
  This is the reference-pin difference, plus 0.11 ns of extraction at slow.

Open
----

* The extraction engine and joint inputs can only be set by the layout
  tool's own commands, which belong in ``tools/``: the older engine (it read
  func setup at slow 0.800 ns) and joint inputs off. No setting was found for
  the reference-pin difference.
* The Makefile's cell Liberty still names the kit's files. Synthesis and the
  stages up to balance time with them.
* Those stages still extract with the platform's via values.
* The retap predicts the moved tap's arrival without its new wire.
* The final stage's ``shift_group_mismatch_fast_ns`` rose from 0.037 to 0.075
  ns on the new reading, with scaled capacitance and the platform's Liberty.
  It was not judged again here.
