import json

import numpy as np
import pytest

import acq_model as model
import gen_case


def write_case(folder, signals, code="glonass", snapshots=None, samples=20000, seed=3):
    case = {
        "samples": samples,
        "seed": seed,
        "signals": signals,
        "code": code,
        "snapshots": snapshots or [{"hyp": "all", "sample0": [0]}],
    }
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.json").write_text(json.dumps(case))
    gen_case.generate(folder)
    return folder


def data_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if not line.startswith("//")]


def read_records(folder):
    lines = data_lines(folder / "expected.hex")
    assert lines[-1] == gen_case.END_RECORD
    records = []
    for line in lines[:-1]:
        assert len(line) == 32
        records.append({
            "sample0": int(line[0:8], 16), "entry": int(line[8], 16), "h": int(line[9:12], 16),
            "best_mag": int(line[12:16], 16), "best_phase": int(line[16:19], 16),
            "second_mag": int(line[19:23], 16), "second_phase": int(line[23:26], 16),
            "exponent": int(line[26:28], 16), "order": int(line[28:32], 16)})
    return records


def read_code(folder):
    return model.code_from_words([int(word, 16) for word in data_lines(folder / "code.hex")])


def read_samples(folder):
    nibbles = np.array([int(line, 16) for line in data_lines(folder / "samples.hex")])
    return nibbles & 3, nibbles >> 2


# RANGING CODE

def two_valued_autocorrelation(chips):
    spectrum = np.fft.fft(chips)
    correlation = np.round(np.fft.ifft(np.abs(spectrum) ** 2).real).astype(np.int64)
    return correlation[0] == gen_case.CHIPS and np.all(correlation[1:] == -1)


@pytest.mark.parametrize("broken", [False, True])
def test_ranging_code_is_a_maximal_sequence(broken):
    chips = gen_case.glonass_chips().copy()
    if broken:
        chips[100] = -chips[100]
    assert two_valued_autocorrelation(chips) != broken


def test_ranging_code_start():
    chips = gen_case.glonass_chips()
    assert list(chips[:12]) == [-1] * 7 + [1] * 5
    assert chips.sum() == -1


def test_code_spectrum_fits_eight_bits():
    code_re, code_im = gen_case.glonass_code_spectrum()
    assert max(np.abs(code_re).max(), np.abs(code_im).max()) <= 127


# FILES

def test_file_layout(tmp_path):
    snapshots = [{"hyp": [0, 293, 31, 32], "sample0": [0, 32]}, {"hyp": "all", "sample0": {"first": 16, "last": 48}}]
    folder = write_case(tmp_path / "layout", [{"kind": "noise", "sigma": 1.0}], snapshots=snapshots)
    assert len(data_lines(folder / "samples.hex")) == 20000
    code_lines = data_lines(folder / "code.hex")
    assert len(code_lines) == 256 and all(len(line) == 16 for line in code_lines)
    code_re, code_im = read_code(folder)
    assert np.array_equal(code_re, gen_case.glonass_code_spectrum()[0])
    assert np.array_equal(code_im, gen_case.glonass_code_spectrum()[1])

    shadow = [int(line, 16) for line in data_lines(folder / "hyp.hex")]
    assert shadow[:10] == [(1 << 31) | 1, 1, 0, 0, 0, 0, 0, 0, 0, 1 << 5]
    assert shadow[10:19] == [0xFFFFFFFF] * 9 and shadow[19] == 0x3F

    records = read_records(folder)
    assert len(records) == 2 * 4 + 3 * 294
    assert [record["h"] for record in records[:4]] == [0, 31, 32, 293]
    assert [record["order"] for record in records[:4]] == [0, 1, 2, 3]
    assert [record["sample0"] for record in records[8::294]] == [16, 32, 48]
    assert all(record["entry"] == 1 for record in records[8:])


def test_records_match_the_model(tmp_path):
    folder = write_case(tmp_path / "model", [{"kind": "noise", "sigma": 0.8}],
                        snapshots=[{"hyp": [3, 150, 250], "sample0": [64]}])
    i_codes, q_codes = read_samples(folder)
    code_re, code_im = read_code(folder)
    window = slice(64, 64 + model.SNAPSHOT)
    reports = model.search_codes(i_codes[window], q_codes[window], code_re, code_im, [3, 150, 250])
    for record, report in zip(read_records(folder), reports):
        assert (record["h"], record["best_mag"], record["best_phase"]) == (report.h, report.best_mag, report.best_phase)
        assert (record["second_mag"], record["second_phase"], record["exponent"]) == (report.second_mag, report.second_phase, report.exponent)


def test_rejects_bad_candidates(tmp_path):
    with pytest.raises(gen_case.CaseError):
        write_case(tmp_path / "unaligned", [{"kind": "noise", "sigma": 1.0}], snapshots=[{"hyp": [0], "sample0": [8]}])
    with pytest.raises(gen_case.CaseError):
        write_case(tmp_path / "short", [{"kind": "noise", "sigma": 1.0}], snapshots=[{"hyp": [0], "sample0": [4096]}])


# SATELLITE

def satellite_found(records, h, phase):
    strongest = max(records, key=lambda record: record["best_mag"])
    return strongest["h"] == h and strongest["best_phase"] == phase and strongest["best_mag"] > 3 * strongest["second_mag"]


@pytest.mark.parametrize("amplitude,broken", [(0.6, False), (0.0, True)])
def test_satellite_is_found(tmp_path, amplitude, broken):
    signals = [{"kind": "satellite", "slot": -3, "doppler_step": -4, "code_phase": 700, "amplitude": amplitude},
               {"kind": "noise", "sigma": 1.0}]
    folder = write_case(tmp_path / "satellite", signals, snapshots=[{"hyp": "all", "sample0": [160]}])
    h = (-3 + 7) * 21 + (-4 + 10)
    assert satellite_found(read_records(folder), h, 700 - 160 // 8) != broken


# DESIGNED SPECTRA

HAZARDS = {"op1": gen_case.op1_present, "phase0": gen_case.phase0_present}


@pytest.mark.parametrize("kind", ["op1", "phase0"])
@pytest.mark.parametrize("code,broken", [("designed", False), ("glonass", True)])
def test_designed_spectrum_shows_the_hazard(tmp_path, kind, code, broken):
    signals = [{"kind": "satellite", "slot": 1, "doppler_step": 2, "code_phase": 40, "amplitude": 0.5},
               {"kind": "noise", "sigma": 1.0}]
    snapshots = [{"hyp": [170, 5], "sample0": [48]}]
    folder = write_case(tmp_path / kind, signals, code=kind if code == "designed" else code, snapshots=snapshots)
    i_codes, q_codes = read_samples(folder)
    code_re, code_im = read_code(folder)
    magnitudes = gen_case.hypothesis_magnitudes(i_codes, q_codes, 48, code_re, code_im, 5)
    assert HAZARDS[kind](magnitudes) != broken


def test_designed_spectrum_fails_without_the_hazard(tmp_path, monkeypatch):
    monkeypatch.setitem(gen_case.DESIGNS, "op1", (gen_case.PHASE0_TARGET, gen_case.op1_present))
    with pytest.raises(gen_case.CaseError):
        write_case(tmp_path / "none", [{"kind": "noise", "sigma": 1.0}], code="op1")
