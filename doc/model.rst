Amur-ACQ reference model
========================

The reference model (``model/acq_model.py``) computes, bit for bit, what the
specification's arithmetic gives: the twiddle CORDIC, the block-floating
forward transform, bin selection, the spectral multiply, the inverse pipeline
and peak selection. It works on whole arrays with NumPy, so one snapshot with
all 294 hypotheses takes about 0.2 s. The model raises ``OverflowError`` where
a value leaves the width the specification gives it, instead of wrapping.

The case generator (``model/gen_case.py``) builds the stimulus of a
testbench case from its ``case.json`` and uses the model for the expected
reports.

Model functions
---------------

Sample and bin values are plain integers in ``int64`` arrays. Functions that
take frames accept any number of leading axes, one frame a row.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``sample_value(code)``, ``sample_code(value)``
     - 2-bit sample code to +1, +3, -1, -3 and back
   * - ``pack_words(i_codes, q_codes)``, ``unpack_words(words)``
     - capture words of 16 samples, sample ``n`` in bits ``4n+3:4n``
   * - ``cordic(angle)``
     - ``(cosine, sine)`` of 14-bit angles, the iteration of acq_cordic
   * - ``twiddle_table()``
     - ``cordic`` of all 16,384 angles, cached and read-only
   * - ``forward_transform(i_values, q_values, table=None, keep_stages=False)``
     - ``ForwardResult``: ``band_re``, ``band_im`` in position order,
       ``exponent``, ``shifts`` (input shift of stages 0 to 13) and, when kept,
       the ``(re, im)`` written by each stage
   * - ``band_words(re, im)``, ``words_to_lanes(words)``
     - band or code memory words, four bins a word, Q in the high byte
   * - ``hypothesis_slot(h)``, ``hypothesis_center(h)``
     - slot ``k`` and Doppler step ``d``, and the carrier bin ``c``
   * - ``hypothesis_bins(h)``, ``hypothesis_positions(h)``
     - ``b(j)`` and ``bitrev14(b(j))`` for ``j = 0 .. 1023``
   * - ``code_words(code_re, code_im)``, ``code_from_words(words)``
     - the 256 code memory words and back
   * - ``spectral_multiply(band_re, band_im, code_re, code_im)``
     - the product ``P`` in 16 bits
   * - ``hypothesis_frames(band_re, band_im, code_re, code_im, hypotheses)``
     - ``P`` of each hypothesis, one frame a row
   * - ``inverse_transform(product_re, product_im, table=None)``
     - inverse-FFT output in output order ``p``
   * - ``output_phases()``
     - code phase ``bitrev10(p)`` of each output position
   * - ``magnitude(re, im)``
     - ``max + (min >> 1)`` of the absolute components
   * - ``peak_list(magnitudes, phases=None)``
     - the six-entry list after the last output, magnitudes and phases
   * - ``select_peaks(magnitudes, phases=None)``
     - ``Peaks``: best and second-best magnitude and phase
   * - ``search_band(band_re, band_im, exponent, code_re, code_im, hypotheses)``
     - one ``Report`` a hypothesis, in ascending ``h``
   * - ``hypothesis_report(band_re, band_im, exponent, code_re, code_im, h)``
     - the ``Report`` of one hypothesis
   * - ``search(i_values, q_values, code_re, code_im, hypotheses)``, ``search_codes(i_codes, q_codes, ...)``
     - forward transform and search of one snapshot

A ``Report`` holds ``h``, ``best_mag``, ``best_phase``, ``second_mag``,
``second_phase`` and ``exponent``, as on the report port. The optional
``table`` argument replaces the twiddle table and serves the tests.

Case generator
--------------

The generator runs on a case folder that holds ``case.json``::

  python3 model/gen_case.py tests/cases/NAME

It writes ``samples.hex``, ``code.hex``, ``hyp.hex`` and ``expected.hex``
beside it. Each file begins with a ``//`` line that names the generator, so
that ``$readmemh`` skips it and line ``k`` of the data is sample count ``k``.
A run with 294 hypotheses and ten sample-0 candidates takes about 3 s.

Signals are summed as complex values and then quantized:

* A ``satellite`` carries the GLONASS ranging code at 511 kchip/s, exactly
  8,192 samples a code period, on the carrier bin ``c = 1125 slot +
  doppler_step`` (500 Hz a bin). ``code_phase`` is the code delay at sample
  count 0 in units of 8 samples, so a snapshot from ``sample0`` reports
  phase ``(code_phase - sample0 / 8) mod 1024``. An optional
  ``carrier_phase`` gives the carrier's starting phase in turns.
* ``noise`` adds complex Gaussian noise with ``sigma`` on each of I and Q,
  drawn from the case's ``seed``.
* Each component is quantized with the sign in bit 1 and the magnitude bit
  set where the absolute value is 1.0 or more. With ``sigma`` 1.0 the
  threshold sits at one standard deviation of the noise.

The ``glonass`` code spectrum is the conjugate DFT of the ranging code sampled
at 1,024 points a millisecond (about two samples a chip), element ``j``
holding line ``m = j`` below 512 and ``j - 1024`` above. It is scaled by 2
and rounded, so the largest component is 109.

Designed spectra
----------------

The ``op1`` and ``phase0`` spectra are built for the first sample-0 candidate
and the lowest hypothesis of the first snapshot entry. The generator takes
that hypothesis's band bins from the model and sets the code spectrum to a
regularized inverse of them times the spectrum of a target output, scaled to
the 8-bit range. The target of ``op1`` holds phases 203 (100), 204 (60), 202
(40), 206 (45) and 207 (22), which arrive in the order 204, 202, 206, 203,
207. The target of ``phase0`` holds phases 0 (100), 1023 (70), 1 (40) and 300
(50).

The generator then runs the model on the generated data and stops with an
error unless the hazard is present:

* ``op1``: the best is phase 203 and the second-best phase 206, while a
  running compare against the best held at each output gives another phase.
* ``phase0``: the best is phase 0 and the second-best is not phase 1023,
  while a distance taken without the wrap at 1,024 gives phase 1023.

Other sample-0 candidates see other band bins, so a designed case should name
a single candidate that the testbench makes the engine take.

Tests
-----

The model's own tests run with ``python3 -m pytest tests/model``. Each check
also runs on a broken input (a conjugated twiddle table, a flipped chip, a
running-compare peak unit) and must fail there. The tolerances are in LSB of
the stored result:

.. list-table::
   :header-rows: 1

   * - check
     - tolerance
     - typical
   * - CORDIC against ``256 cos`` and ``256 sin``
     - 2.0 at most, 0.6 rms
     - 1.84 at most, 0.55 rms
   * - forward transform against ``numpy.fft.fft / 2^E``, bins 32 up
     - 32 at most, 3.0 rms
     - 26 at most, 2.8 rms
   * - forward transform, bins 0 to 31
     - 64 at most
     - 47 at most
   * - inverse pipeline against ``numpy.fft.ifft`` (which includes the 1/1024)
     - 10 at most, 2.5 rms
     - 8 at most, 2.1 rms

The forward transform rounds its block-floating shifts and twiddle products
to nearest (half up). A first version with plain floor rounding left a bias
that added up coherently in the lowest bins (about 45 LSB at bin 1 with noise
alone), which set the block floating of the late stages and cost about two
bits of the band's range. Rounding to nearest raised the signal-to-error ratio
of a noise snapshot from about 2.6 dB to 10.5 dB.
