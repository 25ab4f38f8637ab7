Unit proofs of the surviving mutants
====================================

The mutants check on the release 1.2 RTL left ten mutants that the top-level
testbench does not catch. Each was taken to the unit that holds it, and the
equivalence checker was asked whether the mutated unit acts like the original at the
unit's ports in functional operation. For each mutant the script copies the
one RTL file with the change into the build folder, writes the reference of
the original unit, synthesizes the mutated unit and compares the two with
registers free, so that only the ports count. The list of mutants, their
edits and the wrappers are in ``tools/mutant_proofs.toml``.

Where a module has several instances, the unit proved is the module itself
with the parameters of the named instance (the collars), or the change is
limited to the named index by a generate condition (stage 4 of the CORDIC).
Mutant 19 is the SCE pin of the top's ``u_ifft_gate``, whose input net also
carries the name ``u_ifft.g_stage[0].g_ram.u_delay.g_512.u_sram.scan_en``.
Its gated clock is the unit clock of ``acq_ifft``, so the unit for it is
``acq_ifft`` under the top's three gates, with the one gate's test enable
inverted. It is not the clock gate inside the SRAM wrapper.

Operating conditions
--------------------

Each unit with a reset runs under a wrapper built from its own port list:

* The unit clocks come from one free clock through the kit's gate, enabled by
  ``unit_enable``, as the top gates ``clk``, ``east_clk``, ``middle_clk`` and
  ``late_clk``. The free clocks of the unit are that same clock.
* While the unit reset is low, ``unit_enable`` and ``gate_hold`` are held
  high. The control unit does the same in the chip, because
  ``fft_enable``, ``search_enable`` and ``gate_hold`` all contain
  ``reset_hold != 0``, which is 7 through the reset and for 7 cycles after.
  The 7 cycles after the reset are not modelled, which only widens the
  inputs allowed.
* Every output reads 0 while the unit reset is low, since the claim is about
  operation after a reset.
* ``scan_en`` and ``test_mode`` are held at 0.
* For mutant 94 the BIST bus is 0 while the unit reset is low, because
  ``acq_mbist`` drives it from registers that the same reset clears.

The shortest reset of the chip is 500 ns, 61 cycles of ``clk``. Two
reset claims were run, and both allow every reset sequence that the chip can give:

* held: ``rst_n`` is low for the first 61 ticks and free after. A later
  reset can then be as short as half a tick, even with no clock edge in it,
  which the chip never does.
* chip: ``rst_n`` is low for the first 2 ticks and free after, and every low
  level of ``rst_n`` holds the unit reset for at least 8 more ticks. Eight
  ticks cover the longest shift register that lost its reset (``wait_zero``,
  5 stages) and stay below the chip's 61.

A proof under either claim therefore holds for the chip. A refutation under
the held claim that needs a short later reset says nothing about the chip.
The pulse guard of the checker is off in the wrapped runs, since the
stretcher drives the unit's clears from a register that the reference holds
as one word. No mutant here changes a clock or clear of its unit.

Results
-------

Verdicts are 0 for equivalent, 1 for not equivalent and 2 for no answer
within the budget (900 s, 1,500 s for mutant 91, 1,800 s for the CORDIC),
at 4 threads. Times include synthesis.

=====  ==========================  =====  ====  ===============  ======
no.    unit of the proof           claim  exit  verdict          time s
=====  ==========================  =====  ====  ===============  ======
26     ``acq_specmul``             held   1     not equivalent   3
26     ``acq_specmul``             chip   2     undecided        525
91     ``acq_fft``                 held   1     not equivalent   17
91     ``acq_fft``                 chip   2     undecided        1038
92     collar, bank parameters     held   0     equivalent       1
92     collar, bank parameters     chip   0     equivalent       1
99     collar, bank parameters     held   0     equivalent       16
99     collar, bank parameters     chip   2     undecided        177
94     collar, pair parameters     held   1     not equivalent   0
94     collar, pair parameters     chip   0     equivalent       38
107    ``acq_sram_2p256x32``       none   0     equivalent       0
19     ``acq_ifft`` and its gates  held   1     not equivalent   18
19     ``acq_ifft`` and its gates  chip   1     not equivalent   17
1      ``acq_cordic``              none   2     undecided        855
97     ``acq_fft``                 chip   1     not equivalent   13
100    ``acq_fft``                 chip   1     not equivalent   13
97     ``acq_fft``, qualified      chip   2     undecided        644
100    ``acq_fft``, qualified      chip   2     undecided        648
=====  ==========================  =====  ====  ===============  ======

The collars were proved with ``WIDTH`` 64, ``ADDR_BITS`` 9, ``WORDS`` 512
(the band banks, mutants 92 and 99) and ``ADDR_BITS`` 6, ``WORDS`` 64 (the
delay pair of inverse stage 2, mutant 94). ``acq_fft`` ran with
``BUTTERFLIES`` 2 and ``EAST_BANK`` 7. Mutant 107 needs no reset: with
``test_mode`` at 0 the enable logic is the same. The CORDIC has no reset
and was compared after 8 ticks of settling, one more than its depth.

First differences of the refuted runs:

* 26 held and 91 held: ``rst_n`` falls again for half a tick after the
  first reset. The mutant keeps the upper stages of ``wait_zero``
  (``stage_valid``), and ``out_im[10]`` (``cap_rd_addr[0]``) differs a few
  ticks later. The chip claim rules this out, and then the checker gives no
  answer.
* 94 held: a half-tick reset with no clock edge clears ``bus.data`` of the
  original but not of the mutant, and ``a_bist_din[0]`` differs at once.
  Under the chip claim the collar gate gives the register at least eight
  edges of a zero bus, and the run passes.
* 19: ``out_index[0]`` differs in the first tick after the unit reset (tick
  11 of the chip claim, tick 62 of the held one). The unit enable is low while
  the free clock runs and the inputs (``in_valid``, ``flush``) move, so the
  mutant's unit clock loads registers that the original holds. The checker
  also names the gate cell's input as a point that differs, so it compares
  the kit gate pin by pin.
* 97 and 100: ``cap_rd_addr[0]`` differs in the first tick after the unit
  reset, with ``cap_rd_en`` low. The address register is on the datapath
  clock, which the mutant runs while the unit is idle. The RTL notes that the
  capture buffers take the address only with ``cap_rd_en``.

97 and 100 ran again with ``cap_rd_addr`` compared only while
``cap_rd_en`` is high (the rows marked qualified). Both ended without an
answer at the 900 s budget. The checker found runs in which registers of
the two designs differ but none that reached a port, and no proof.

Bad input
---------

The script's ``--bad`` mode runs one mutant that changes a port:
``expected`` stuck at 1 in bank 3's collar. It must be refuted, and was,
under both claims, in 2 s each, with ``fail`` as the first port that
differs.

Open points
-----------

* 26 (``wait_zero``), 91 (``stage_valid``) and 99 (``expected``, chip claim
  only) end without an answer under the chip claim. The checker could not
  tie the registers of the two designs together across a later reset and
  found no counterexample either. The invariant that is needed holds only
  under a condition (equal once the unit reset has been low for five
  edges). Under the held claim 26 and 91 are refuted only through resets
  that the chip cannot give, and 99 is proved, which covers the chip.
* 1 (CORDIC): no answer after 855 s of the 1,800 s allowed, and no
  counterexample. The pipeline has no feedback, so the claim (``y_pipe[4]``
  below 2,048 for every angle) is a bounded one, but the checker needs an
  inductive invariant over the pipeline registers and did not find one. An
  exhaustive run of the 4,096 angles through the RTL would settle it and
  was not made here.
* 97 and 100 with the qualified capture address are undecided, see above.
* 19 changes the ports of ``acq_ifft`` when the unit enable is low and the
  inputs move, and 97 and 100 change ``cap_rd_addr`` while ``cap_rd_en`` is
  low. Whether the chip ever drives these units that way is a
  question for a chip-level run, not for these unit proofs.
* Glitches on the gated clocks and clears were not checked (pulse guard
  off).

The runs can be repeated with::

    python3 tools/mutant_equivalence.py --claim chip --late
    python3 tools/mutant_equivalence.py --claim held --late
    python3 tools/mutant_equivalence.py --bad
