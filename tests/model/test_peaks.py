import numpy as np
import pytest

import acq_model as model
import gen_case


def frame(levels):
    by_phase = np.zeros(model.FRAME, dtype=np.int64)
    for phase, level in levels.items():
        by_phase[phase] = level
    return by_phase[model.output_phases()]


def list_second(magnitudes):
    return int(model.select_peaks(magnitudes).second_phase)


def whole_frame_second(magnitudes):
    # The largest output far from the best, ties to the earlier output.
    phases = model.output_phases()
    best = int(np.argmax(magnitudes))
    far = model.phase_distance(phases, phases[best]) > model.NEAR
    candidates = np.where(far, magnitudes, -1)
    second = int(np.argmax(candidates))
    return int(magnitudes[best]), int(phases[best]), int(magnitudes[second]), int(phases[second])


# OP-1 CASES

@pytest.mark.parametrize("select,broken", [(list_second, False), (gen_case.running_second, True)])
def test_reflection_near_the_best(select, broken):
    magnitudes = frame({4: 50, 2: 50, 6: 45, 3: 100, 7: 22})
    assert (select(magnitudes) == 6) != broken


@pytest.mark.parametrize("select,broken", [(list_second, False), (gen_case.linear_second, True)])
def test_shoulder_across_phase_zero(select, broken):
    magnitudes = frame({0: 100, 1023: 80, 1: 60, 500: 40})
    assert (select(magnitudes) == 500) != broken


def test_reflection_case_fields():
    peaks = model.select_peaks(frame({4: 50, 2: 50, 6: 45, 3: 100, 7: 22}))
    assert (int(peaks.best_mag), int(peaks.best_phase)) == (100, 3)
    assert (int(peaks.second_mag), int(peaks.second_phase)) == (45, 6)


# LIST AGAINST THE WHOLE FRAME

def reversed_arrival(magnitudes):
    # Ties go to the later output when the frame is fed back to front.
    phases = model.output_phases()[::-1]
    peaks = model.select_peaks(magnitudes[::-1], phases)
    return int(peaks.best_mag), int(peaks.best_phase), int(peaks.second_mag), int(peaks.second_phase)


def forward_arrival(magnitudes):
    peaks = model.select_peaks(magnitudes)
    return int(peaks.best_mag), int(peaks.best_phase), int(peaks.second_mag), int(peaks.second_phase)


@pytest.mark.parametrize("select,broken", [(forward_arrival, False), (reversed_arrival, True)])
def test_list_matches_whole_frame(select, broken):
    rng = np.random.default_rng(11)
    matches = 0
    frames = 200
    for _ in range(frames):
        magnitudes = rng.integers(0, 6, size=model.FRAME)
        magnitudes[rng.integers(model.FRAME, size=3)] = rng.integers(6, 9, size=3)
        matches += select(magnitudes) == whole_frame_second(magnitudes)
    assert (matches == frames) != broken


def test_ties_go_to_the_earlier_output():
    peaks = model.select_peaks(frame({512: 70, 0: 70, 300: 50}))
    assert (int(peaks.best_phase), int(peaks.second_phase)) == (0, 512)

    # phase 100 leaves at position 152, phase 300 at 210
    peaks = model.select_peaks(frame({0: 70, 1: 70, 300: 50, 100: 50}))
    assert (int(peaks.best_phase), int(peaks.second_phase)) == (0, 100)


def test_magnitude():
    assert list(model.magnitude([3, -3, 0, -7], [-4, 1, -5, -7])) == [5, 3, 5, 10]


def test_frames_vectorized():
    rng = np.random.default_rng(5)
    magnitudes = rng.integers(0, 1000, size=(8, model.FRAME))
    together = model.select_peaks(magnitudes)
    for index in range(8):
        alone = model.select_peaks(magnitudes[index])
        assert int(alone.second_phase) == int(together.second_phase[index])
        assert int(alone.best_mag) == int(together.best_mag[index])
