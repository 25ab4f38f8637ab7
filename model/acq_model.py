from functools import lru_cache
from typing import NamedTuple

import numpy as np

# SIZES
SNAPSHOT = 16384
STAGES = 14
FRAME = 1024
FRAME_STAGES = 10
HYPOTHESES = 294
SLOT_SPACING = 1125
LIST_ENTRIES = 6
NEAR = 2

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_X0 = 622


def bitrev(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def check_range(values, low, high, what):
    if np.any(values < low) or np.any(values > high):
        raise OverflowError(f"{what} outside {low} .. {high}")


# SAMPLES

def sample_value(code):
    code = np.asarray(code, dtype=np.int64)
    magnitude = 1 + 2 * (code & 1)
    return np.where(code & 2, -magnitude, magnitude)


def sample_code(value):
    value = np.asarray(value, dtype=np.int64)
    if np.any((np.abs(value) != 1) & (np.abs(value) != 3)):
        raise ValueError("sample values are +1, +3, -1 and -3")
    return ((value < 0).astype(np.int64) << 1) | (np.abs(value) == 3)


def pack_words(i_codes, q_codes):
    nibbles = ((np.asarray(q_codes, dtype=np.uint64) & 3) << np.uint64(2)) | (np.asarray(i_codes, dtype=np.uint64) & 3)
    nibbles = nibbles.reshape(-1, 16)
    shifts = (4 * np.arange(16)).astype(np.uint64)
    return np.bitwise_or.reduce(nibbles << shifts, axis=1)


def unpack_words(words):
    words = np.asarray(words, dtype=np.uint64)
    nibbles = (words[:, None] >> (4 * np.arange(16)).astype(np.uint64)) & np.uint64(15)
    nibbles = nibbles.reshape(-1).astype(np.int64)
    return nibbles & 3, nibbles >> 2


# CORDIC

def cordic(angle):
    angle = np.asarray(angle, dtype=np.int64) & (SNAPSHOT - 1)
    quadrant = angle >> 12
    x = np.full(angle.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(angle.shape, dtype=np.int64)
    z = (angle & 0xFFF) << 2

    for k, step in enumerate(ATAN):
        direction = np.where(z >= 0, 1, -1)
        x, y = x - direction * (y >> k), y + direction * (x >> k)
        z = z - direction * step
        check_range(x, -4096, 4095, "CORDIC x")
        check_range(y, -4096, 4095, "CORDIC y")
        check_range(z, -65536, 65535, "CORDIC z")

    c0 = (x + 2) >> 2
    s0 = (y + 2) >> 2
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
    check_range(cosine, -512, 511, "CORDIC cosine")
    check_range(sine, -512, 511, "CORDIC sine")
    return cosine, sine


@lru_cache(maxsize=1)
def twiddle_table():
    cosine, sine = cordic(np.arange(SNAPSHOT))
    cosine.setflags(write=False)
    sine.setflags(write=False)
    return cosine, sine


# FORWARD TRANSFORM

class ForwardResult(NamedTuple):
    band_re: np.ndarray     # position order, bin bitrev14(p)
    band_im: np.ndarray
    exponent: int
    shifts: tuple           # input shift of stages 0 .. 13
    stages: list            # (re, im) written by each stage, when kept


def forward_transform(i_values, q_values, table=None, keep_stages=False):
    cosine, sine = twiddle_table() if table is None else table
    re = np.array(i_values, dtype=np.int64)
    im = np.array(q_values, dtype=np.int64)
    if re.shape != (SNAPSHOT,) or im.shape != (SNAPSHOT,):
        raise ValueError("the forward transform takes 16,384 samples")

    shifts = []
    stages = []
    shift = 0
    for stage in range(STAGES):
        distance = 1 << (STAGES - 1 - stage)

        # block-floating input scaling, rounded
        half = (1 << shift) >> 1
        re = (re + half) >> shift
        im = (im + half) >> shift
        shifts.append(shift)

        # butterflies
        re = re.reshape(-1, 2, distance)
        im = im.reshape(-1, 2, distance)
        angle = (-(np.arange(distance) << stage)) & (SNAPSHOT - 1)
        c = cosine[angle]
        s = sine[angle]
        d_re = re[:, 0] - re[:, 1]
        d_im = im[:, 0] - im[:, 1]
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        out_re[:, 0] = re[:, 0] + re[:, 1]
        out_im[:, 0] = im[:, 0] + im[:, 1]
        out_re[:, 1] = (d_re * c - d_im * s + 128) >> 8
        out_im[:, 1] = (d_re * s + d_im * c + 128) >> 8
        re = out_re.reshape(-1)
        im = out_im.reshape(-1)
        check_range(re, -128, 127, f"forward stage {stage} I")
        check_range(im, -128, 127, f"forward stage {stage} Q")
        if keep_stages:
            stages.append((re.copy(), im.copy()))

        # flags for the next stage
        largest = max(np.abs(re).max(), np.abs(im).max())
        shift = 2 if largest >= 64 else 1 if largest >= 32 else 0

    return ForwardResult(re, im, int(sum(shifts[1:])), tuple(shifts), stages)


def band_words(band_re, band_im):
    lanes = ((np.asarray(band_im, dtype=np.int64) & 0xFF) << 8) | (np.asarray(band_re, dtype=np.int64) & 0xFF)
    lanes = lanes.astype(np.uint64).reshape(-1, 4)
    return np.bitwise_or.reduce(lanes << (16 * np.arange(4)).astype(np.uint64), axis=1)


def words_to_lanes(words):
    words = np.asarray(words, dtype=np.uint64)
    lanes = (words[:, None] >> (16 * np.arange(4)).astype(np.uint64)) & np.uint64(0xFFFF)
    lanes = lanes.reshape(-1).astype(np.int64)
    re = lanes & 0xFF
    im = lanes >> 8
    return re - ((re & 0x80) << 1), im - ((im & 0x80) << 1)


# BIN SELECTION

def hypothesis_slot(h):
    return h // 21 - 7, h % 21 - 10


def hypothesis_center(h):
    slot, step = hypothesis_slot(h)
    return SLOT_SPACING * slot + step


def line_numbers():
    j = np.arange(FRAME)
    return np.where(j < FRAME // 2, j, j - FRAME)


def hypothesis_bins(h):
    return (hypothesis_center(h) + 2 * line_numbers()) & (SNAPSHOT - 1)


def hypothesis_positions(h):
    return bitrev(hypothesis_bins(h), STAGES)


# SPECTRAL MULTIPLY

def code_words(code_re, code_im):
    return band_words(code_re, code_im)


def code_from_words(words):
    return words_to_lanes(words)


def spectral_multiply(band_re, band_im, code_re, code_im):
    product_re = band_re * code_re - band_im * code_im
    product_im = band_re * code_im + band_im * code_re
    check_range(product_re, -32768, 32767, "product I")
    check_range(product_im, -32768, 32767, "product Q")
    return product_re, product_im


# INVERSE PIPELINE

@lru_cache(maxsize=None)
def _frame_twiddle_angles(stage):
    group = 1 << (FRAME_STAGES + 1 - stage)
    offset = np.arange(FRAME) % group
    n1 = offset // (group // 2)
    n2 = (offset % (group // 2)) // (group // 4)
    n3 = offset % (group // 4)
    angle = (n3 * (n1 + 2 * n2) * (SNAPSHOT // group)) & (SNAPSHOT - 1)
    angle.setflags(write=False)
    return angle


def inverse_transform(product_re, product_im, table=None):
    cosine, sine = twiddle_table() if table is None else table
    re = np.array(product_re, dtype=np.int64)
    im = np.array(product_im, dtype=np.int64)
    frames = re.shape[:-1]
    if re.shape[-1] != FRAME:
        raise ValueError("a frame holds 1,024 elements")

    for stage in range(FRAME_STAGES):
        group = 1 << (FRAME_STAGES - stage)
        half = group // 2
        re = re.reshape(frames + (-1, 2, half))
        im = im.reshape(frames + (-1, 2, half))
        a_re, b_re = re[..., 0, :], re[..., 1, :]
        a_im, b_im = im[..., 0, :], im[..., 1, :]
        sum_re = (a_re + b_re) >> 1
        sum_im = (a_im + b_im) >> 1
        diff_re = (a_re - b_re) >> 1
        diff_im = (a_im - b_im) >> 1

        # +j on the second quarter of each group
        if stage % 2 == 0:
            rotate = (np.arange(half) & (group // 4)) != 0
            diff_re, diff_im = np.where(rotate, -diff_im, diff_re), np.where(rotate, diff_re, diff_im)

        re = np.stack([sum_re, diff_re], axis=-2).reshape(frames + (FRAME,))
        im = np.stack([sum_im, diff_im], axis=-2).reshape(frames + (FRAME,))

        # twiddles between stage pairs
        if stage % 2 == 1 and stage < FRAME_STAGES - 1:
            angle = _frame_twiddle_angles(stage)
            c = cosine[angle]
            s = sine[angle]
            re, im = (re * c - im * s) >> 8, (re * s + im * c) >> 8

        check_range(re, -32768, 32767, f"inverse stage {stage} I")
        check_range(im, -32768, 32767, f"inverse stage {stage} Q")

    return re, im


def output_phases():
    return bitrev(np.arange(FRAME), FRAME_STAGES)


# PEAK SELECTION

def magnitude(re, im):
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def phase_distance(a, b):
    difference = np.abs(np.asarray(a, dtype=np.int64) - np.asarray(b, dtype=np.int64)) % FRAME
    return np.minimum(difference, FRAME - difference)


class Peaks(NamedTuple):
    best_mag: np.ndarray
    best_phase: np.ndarray
    second_mag: np.ndarray
    second_phase: np.ndarray


def peak_list(magnitudes, phases=None):
    magnitudes = np.asarray(magnitudes, dtype=np.int64)
    phases = output_phases() if phases is None else np.asarray(phases, dtype=np.int64)

    # a stable sort puts equal magnitudes in arrival order
    order = np.argsort(-magnitudes, axis=-1, kind="stable")[..., :LIST_ENTRIES]
    return np.take_along_axis(magnitudes, order, axis=-1), phases[order]


def select_peaks(magnitudes, phases=None):
    entries_mag, entries_phase = peak_list(magnitudes, phases)
    best_phase = entries_phase[..., 0]
    far = phase_distance(entries_phase, best_phase[..., None]) > NEAR
    far[..., 0] = False
    if not np.all(far.any(axis=-1)):
        raise ValueError("no entry of the list lies far from the best")
    second = np.argmax(far, axis=-1)[..., None]
    return Peaks(entries_mag[..., 0],
                 best_phase,
                 np.take_along_axis(entries_mag, second, axis=-1)[..., 0],
                 np.take_along_axis(entries_phase, second, axis=-1)[..., 0])


# SEARCH

class Report(NamedTuple):
    h: int
    best_mag: int
    best_phase: int
    second_mag: int
    second_phase: int
    exponent: int


def hypothesis_frames(band_re, band_im, code_re, code_im, hypotheses):
    positions = np.stack([hypothesis_positions(h) for h in hypotheses])
    return spectral_multiply(band_re[positions], band_im[positions], np.asarray(code_re), np.asarray(code_im))


def search_band(band_re, band_im, exponent, code_re, code_im, hypotheses):
    hypotheses = sorted(int(h) for h in hypotheses)
    if not hypotheses:
        return []
    product_re, product_im = hypothesis_frames(band_re, band_im, code_re, code_im, hypotheses)
    out_re, out_im = inverse_transform(product_re, product_im)
    peaks = select_peaks(magnitude(out_re, out_im))
    return [Report(h, int(peaks.best_mag[n]), int(peaks.best_phase[n]), int(peaks.second_mag[n]),
                   int(peaks.second_phase[n]), exponent)
            for n, h in enumerate(hypotheses)]


def hypothesis_report(band_re, band_im, exponent, code_re, code_im, h):
    return search_band(band_re, band_im, exponent, code_re, code_im, [h])[0]


def search(i_values, q_values, code_re, code_im, hypotheses):
    forward = forward_transform(i_values, q_values)
    return search_band(forward.band_re, forward.band_im, forward.exponent, code_re, code_im, hypotheses)


def search_codes(i_codes, q_codes, code_re, code_im, hypotheses):
    return search(sample_value(i_codes), sample_value(q_codes), code_re, code_im, hypotheses)
