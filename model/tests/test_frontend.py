import cmath
import math
import random

import pytest

from frx_model import constants as c
from frx_model import frontend as fe
from frx_model import scrambler


def header_bits(modcod, frame_type):
    b = [(modcod >> (4 - k)) & 1 for k in range(5)] + [(frame_type >> 1) & 1, frame_type & 1]
    u = []
    for i in range(32):
        bit = b[5]
        for row in range(5):
            bit ^= b[row] & ((c.PLS_ROWS[row] >> (31 - i)) & 1)
        u.append(bit)
    code = []
    for i in range(32):
        code += [u[i], u[i] ^ b[6]]
    pls = [code[n] ^ ((c.PLS_SCRAMBLE >> (63 - n)) & 1) for n in range(64)]
    sof = [(c.SOF_BITS >> (25 - k)) & 1 for k in range(26)]
    return sof + pls


def header_symbols(bits):
    out = []
    for k, bit in enumerate(bits):
        sign = 1 - 2 * bit
        out.append(sign * (1 + 1j) / math.sqrt(2) if k % 2 == 0 else sign * (-1 + 1j) / math.sqrt(2))
    return out


def frame_symbols(modcod, frame_type, rng):
    symbols = header_symbols(header_bits(modcod, frame_type))
    if frame_type != 3 or modcod not in c.VALID_MODCODS:
        return symbols + [cmath.exp(1j * rng.uniform(0, 2 * math.pi)) for _ in range(200)]
    full, _ = fe.frame_layout(modcod)
    for position in range(c.HEADER_SYMBOLS, full):
        group_position = (position - c.HEADER_SYMBOLS) % fe.GROUP_SYMBOLS
        if group_position >= fe.GROUP_DATA:
            symbols.append((1 + 1j) / math.sqrt(2))
        else:
            symbols.append(cmath.exp(1j * math.pi / 4 * (2 * rng.randrange(4) + 1)))
    return symbols


def scrambled(symbols, root=c.SCRAMBLE_ROOT_DEFAULT):
    return symbols[:c.HEADER_SYMBOLS] + scrambler.scramble(symbols[c.HEADER_SYMBOLS:], root)


def impair(symbols, rng, amplitude=160.0, phase=0.0, freq=0.0, snr_db=None, start=0):
    sigma = amplitude / math.sqrt(2) * 10 ** (-snr_db / 20) if snr_db is not None else 0.0
    out = []
    for k, s in enumerate(symbols):
        y = amplitude * s * cmath.exp(1j * (phase + 2 * math.pi * freq * (start + k)))
        y += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        out.append((max(-512, min(511, round(y.real))), max(-512, min(511, round(y.imag)))))
    return out


@pytest.mark.parametrize("modcod", [1, 4, 10, 12, 16, 18, 22, 24, 27])
def test_clean_header_decodes(modcod):
    rng = random.Random(modcod)
    frame = impair(scrambled(frame_symbols(modcod, 3, rng)), rng, phase=1.1)
    result = fe.run_frontend([frame])[0]
    assert result["accepted"]
    assert (result["modcod"], result["type"]) == (modcod, 3)


def test_every_codeword_decodes():
    rng = random.Random(7)
    for modcod in range(32):
        for frame_type in range(4):
            symbols = header_symbols(header_bits(modcod, frame_type))
            frame = impair(symbols, rng, amplitude=120.0, phase=-2.5)
            sof = fe.estimate(frame[:26], False)
            soft = fe.soft_values(frame[26:90], sof["phasor"], sof["shift"], sof["high"])
            assert fe.decode_pls(soft) == (modcod, frame_type)


def test_noisy_header_with_phase_and_frequency():
    rng = random.Random(3)
    errors = 0
    for trial in range(60):
        modcod = rng.choice(c.VALID_MODCODS)
        symbols = header_symbols(header_bits(modcod, 3))
        frame = impair(symbols, rng, amplitude=rng.uniform(70, 300), phase=rng.uniform(-3, 3),
                       freq=rng.uniform(-2e-4, 2e-4), snr_db=0.0)
        sof = fe.estimate(frame[:26], False)
        soft = fe.soft_values(frame[26:90], sof["phasor"], sof["shift"], sof["high"])
        errors += fe.decode_pls(soft) != (modcod, 3)
    assert errors <= 1


@pytest.mark.parametrize("modcod,frame_type,cause", [
    (0, 3, c.REJECT_DUMMY), (11, 3, c.REJECT_NO_SHORT_CODE), (28, 3, c.REJECT_NO_SHORT_CODE),
    (30, 3, c.REJECT_RESERVED), (5, 1, c.REJECT_NORMAL_SIZE), (5, 2, c.REJECT_NO_PILOTS),
    (29, 0, c.REJECT_RESERVED)])
def test_reject_causes(modcod, frame_type, cause):
    rng = random.Random(11)
    frame = impair(scrambled(frame_symbols(modcod, frame_type, rng)), rng, phase=0.4)
    result = fe.run_frontend([frame])[0]
    assert not result["accepted"]
    assert result["reject_cause"] == cause
    assert result["data"] == []


def test_estimate_gain_and_phase():
    rng = random.Random(5)
    for amplitude in (80.0, 160.0, 320.0):
        for phase in (-3.0, -1.0, 0.5, 2.9):
            frame = impair(header_symbols(header_bits(4, 3)), rng, amplitude=amplitude, phase=phase)
            result = fe.estimate(frame[:26], False)
            measured = result["phase"] / (1 << fe.PHASE_BITS) * 2 * math.pi
            assert abs(cmath.phase(cmath.exp(1j * (measured - phase)))) < 0.02
            assert abs(result["gain"] - 512 * 256 / amplitude) < 0.01 * 512 * 256 / amplitude + 1


def phase_errors(result, clean):
    errors = []
    for (i, q), (zr, zi), ideal in zip(result["data"], result["rot"], clean):
        errors.append(abs(cmath.phase(complex(i, q) * complex(zr, zi) / ideal)))
    return errors


@pytest.mark.parametrize("freq", [1.5e-5, -1.5e-5])
def test_tracking_follows_frequency_over_frames(freq):
    rng = random.Random(9)
    frames, clean = [], []
    start = 0
    for modcod in (4, 4, 13, 20, 25):
        symbols = frame_symbols(modcod, 3, rng)
        frames.append(impair(scrambled(symbols), rng, amplitude=150.0, phase=0.7, freq=freq,
                             start=start))
        data = [s for p, s in enumerate(symbols) if p >= 90
                and (p - 90) % fe.GROUP_SYMBOLS < fe.GROUP_DATA]
        clean.append(data)
        start += len(symbols)
    results = fe.run_frontend(frames)
    assert all(r["accepted"] for r in results)
    assert [len(r["data"]) for r in results] == [len(d) for d in clean]
    assert [len(r["rot"]) for r in results] == [len(d) for d in clean]
    # the first frame starts from zero frequency; later frames have learned it
    for result, data in zip(results[1:], clean[1:]):
        assert max(phase_errors(result, data)) < 0.03
        assert abs(math.hypot(*result["rot"][-1]) - 512 * 256 / 150.0) < 0.02 * 512 * 256 / 150.0


def test_truncated_and_skipped_frames():
    rng = random.Random(2)
    first = impair(scrambled(frame_symbols(4, 3, rng)), rng)
    second = impair(scrambled(frame_symbols(12, 3, rng)), rng)
    results = fe.run_frontend([first[:50], first[:200], second], take=[1, 1, 0])
    assert results[0]["truncated"] and not results[0]["accepted"]
    assert results[1]["truncated"] and results[1]["accepted"] and len(results[1]["data"]) == 110
    assert not results[2]["taken"] and results[2]["data"] == []
