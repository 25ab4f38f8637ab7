import numpy as np
import pytest

import acq_model as model

# Tolerances in LSB of the stored result. Floor rounding in every butterfly and
# block-floating shift leaves a bias that collects in the lowest bins, so bins
# 0 to 31 get a looser bound than the rest.
CORDIC_MAX_ERROR = 2.0
CORDIC_RMS_ERROR = 0.6
FORWARD_LOW_BINS = 32
FORWARD_RMS_ERROR = 3.0
FORWARD_MAX_ERROR = 32.0
FORWARD_LOW_MAX_ERROR = 64.0
INVERSE_RMS_ERROR = 2.5
INVERSE_MAX_ERROR = 10.0


def flipped(table):
    cosine, sine = table
    return cosine, -sine


def quantize(values):
    return np.where(np.abs(values) >= 1.0, 3, 1) * np.where(values < 0, -1, 1)


def noise_snapshot(seed, tone=0.0):
    rng = np.random.default_rng(seed)
    count = np.arange(model.SNAPSHOT)
    signal = rng.normal(size=model.SNAPSHOT) + 1j * rng.normal(size=model.SNAPSHOT)
    signal += tone * np.exp(2j * np.pi * rng.integers(model.SNAPSHOT) * count / model.SNAPSHOT)
    return quantize(signal.real), quantize(signal.imag)


# CORDIC

def cordic_errors(table):
    cosine, sine = table
    angle = 2 * np.pi * np.arange(model.SNAPSHOT) / model.SNAPSHOT
    return cosine - 256 * np.cos(angle), sine - 256 * np.sin(angle)


def cordic_within_bound(table):
    cosine_error, sine_error = cordic_errors(table)
    largest = max(np.abs(cosine_error).max(), np.abs(sine_error).max())
    rms = np.sqrt(np.mean(np.concatenate([cosine_error, sine_error]) ** 2))
    return largest <= CORDIC_MAX_ERROR and rms <= CORDIC_RMS_ERROR


@pytest.mark.parametrize("broken", [False, True])
def test_cordic_against_cosine_and_sine(broken):
    table = model.twiddle_table()
    if broken:
        table = flipped(table)
    assert cordic_within_bound(table) != broken


def test_cordic_known_angles():
    cosine, sine = model.cordic(np.array([0, 4096, 8192, 12288, 2048]))
    assert list(cosine[:4]) == [256, 0, -256, 0]
    assert list(sine[:4]) == [0, 256, 0, -256]
    assert abs(cosine[4] - 181) <= 1 and abs(sine[4] - 181) <= 1


def test_cordic_single_angle_matches_table():
    cosine, sine = model.twiddle_table()
    for angle in (1, 777, 4095, 9999, 16383):
        single = model.cordic(angle)
        assert (int(single[0]), int(single[1])) == (cosine[angle], sine[angle])


# FORWARD TRANSFORM

def forward_within_bound(result, i_values, q_values):
    reference = np.fft.fft(i_values + 1j * q_values)
    positions = model.bitrev(np.arange(model.SNAPSHOT), model.STAGES)
    band = (result.band_re + 1j * result.band_im)[positions]
    error = np.abs(band - reference / 2.0 ** result.exponent)
    upper = error[FORWARD_LOW_BINS:]
    return (np.sqrt(np.mean(upper ** 2)) <= FORWARD_RMS_ERROR
            and upper.max() <= FORWARD_MAX_ERROR
            and error[:FORWARD_LOW_BINS].max() <= FORWARD_LOW_MAX_ERROR)


@pytest.mark.parametrize("seed,tone", [(1, 0.0), (2, 0.0), (3, 1.5), (4, 0.4)])
@pytest.mark.parametrize("broken", [False, True])
def test_forward_against_numpy(seed, tone, broken):
    i_values, q_values = noise_snapshot(seed, tone)
    table = flipped(model.twiddle_table()) if broken else None
    result = model.forward_transform(i_values, q_values, table=table)
    assert forward_within_bound(result, i_values, q_values) != broken


def test_forward_exponent_and_shifts():
    i_values, q_values = noise_snapshot(9, 1.0)
    result = model.forward_transform(i_values, q_values, keep_stages=True)
    assert result.shifts[0] == 0
    assert result.exponent == sum(result.shifts)
    assert 0 <= result.exponent <= 26
    for stage in range(1, model.STAGES):
        previous_re, previous_im = result.stages[stage - 1]
        largest = max(np.abs(previous_re).max(), np.abs(previous_im).max())
        assert result.shifts[stage] == (2 if largest >= 64 else 1 if largest >= 32 else 0)
    for re, im in result.stages:
        assert np.abs(re).max() <= 91 and np.abs(im).max() <= 91


def test_forward_single_tone_lands_on_its_position():
    count = np.arange(model.SNAPSHOT)
    signal = np.exp(2j * np.pi * 1125 * count / model.SNAPSHOT)
    result = model.forward_transform(quantize(signal.real), quantize(signal.imag))
    power = result.band_re ** 2 + result.band_im ** 2
    assert int(np.argmax(power)) == int(model.bitrev(1125, model.STAGES))


# INVERSE PIPELINE

def random_products(seed, frames=32):
    rng = np.random.default_rng(seed)
    magnitude = rng.uniform(0, 16000, size=(frames, model.FRAME))
    angle = rng.uniform(0, 2 * np.pi, size=(frames, model.FRAME))
    product = np.round(magnitude * np.exp(1j * angle))
    return product.real.astype(np.int64), product.imag.astype(np.int64)


def inverse_within_bound(out_re, out_im, product_re, product_im):
    reference = np.fft.ifft(product_re + 1j * product_im, axis=-1)[..., model.output_phases()]
    error = np.abs(out_re + 1j * out_im - reference)
    return np.sqrt(np.mean(error ** 2)) <= INVERSE_RMS_ERROR and error.max() <= INVERSE_MAX_ERROR


@pytest.mark.parametrize("seed", [1, 2])
@pytest.mark.parametrize("broken", [False, True])
def test_inverse_against_numpy(seed, broken):
    product_re, product_im = random_products(seed)
    table = flipped(model.twiddle_table()) if broken else None
    out_re, out_im = model.inverse_transform(product_re, product_im, table=table)
    assert inverse_within_bound(out_re, out_im, product_re, product_im) != broken


def test_inverse_impulse_gives_code_phase():
    phase = 300
    line = model.line_numbers()
    spectrum = 16000 * np.exp(-2j * np.pi * line * phase / model.FRAME)
    out_re, out_im = model.inverse_transform(np.round(spectrum.real), np.round(spectrum.imag))
    magnitudes = model.magnitude(out_re, out_im)
    assert model.output_phases()[np.argmax(magnitudes)] == phase


def test_inverse_frames_are_independent():
    product_re, product_im = random_products(3, frames=4)
    together = model.inverse_transform(product_re, product_im)
    for frame in range(4):
        alone = model.inverse_transform(product_re[frame], product_im[frame])
        assert np.array_equal(alone[0], together[0][frame])
        assert np.array_equal(alone[1], together[1][frame])


# SAMPLES, BINS AND LAYOUT

def test_sample_codes():
    assert list(model.sample_value([0, 1, 2, 3])) == [1, 3, -1, -3]
    assert list(model.sample_code([1, 3, -1, -3])) == [0, 1, 2, 3]


def test_pack_words_layout():
    i_codes = np.arange(16) % 4
    q_codes = (np.arange(16) // 4) % 4
    word = int(model.pack_words(i_codes, q_codes)[0])
    for n in range(16):
        assert (word >> (4 * n)) & 15 == (q_codes[n] << 2) | i_codes[n]
    i_back, q_back = model.unpack_words([word])
    assert np.array_equal(i_back, i_codes) and np.array_equal(q_back, q_codes)


def test_band_words_layout():
    re = np.array([1, -2, 3, -128])
    im = np.array([-1, 2, 127, 0])
    word = int(model.band_words(re, im)[0])
    assert word & 0xFFFF == 0xFF01
    assert (word >> 48) & 0xFFFF == 0x0080
    back_re, back_im = model.words_to_lanes([word])
    assert np.array_equal(back_re, re) and np.array_equal(back_im, im)


def test_hypothesis_bins():
    assert model.hypothesis_slot(0) == (-7, -10)
    assert model.hypothesis_slot(293) == (6, 10)
    assert model.hypothesis_center(157) == 0
    bins = model.hypothesis_bins(0)
    center = -7 * 1125 - 10
    assert bins[0] == center % model.SNAPSHOT
    assert bins[511] == (center + 1022) % model.SNAPSHOT
    assert bins[512] == (center - 1024) % model.SNAPSHOT
    assert bins[1023] == (center - 2) % model.SNAPSHOT
