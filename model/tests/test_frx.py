import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from frx_model import channel, frx, tx  # noqa: E402
from frx_model import constants as c  # noqa: E402

PHASE = 0.3
FREQUENCY = 5e-6
AMPLITUDE = 160.0


def first_mismatch(llrs, codeword):
    for index, (llr, bit) in enumerate(zip(llrs, codeword)):
        if (llr > 0) != (bit == 0) or llr == 0:
            return index, llr, bit
    return None


def received(frames, seed=1, snr_db=None):
    symbols = [symbol for frame in frames for symbol in frame["symbols"]]
    samples = channel.impair(symbols, seed, phase_rad=PHASE, freq_cycles_per_symbol=FREQUENCY,
                             amplitude=AMPLITUDE, snr_db=snr_db)
    split = []
    start = 0
    for frame in frames:
        split.append(samples[start:start + len(frame["symbols"])])
        start += len(frame["symbols"])
    return split


@pytest.mark.parametrize("modcod", c.VALID_MODCODS)
def test_noiseless_frame(modcod):
    frame = tx.build_frame(modcod, seed=100 + modcod)
    [result] = frx.expected_llr(received([frame]))
    assert result["accepted"]
    assert result["modcod"] == modcod
    assert len(result["beats"]) == 675

    llrs = frx.llr_from_beats(result["beats"])
    mismatch = first_mismatch(llrs, frame["ldpc"])
    assert mismatch is None, "codeword bit %d: llr %d, sent %d" % mismatch

    hard = [0 if llr > 0 else 1 for llr in llrs]
    _, n_bch = c.bch_sizes(modcod)
    decoded = frx.expected_dfr(hard[:n_bch], modcod)
    assert decoded["pass"]
    assert decoded["corrected"] == 0
    from frx_model import bch
    assert decoded["beats"] == bch.dfr_beats(frame["info"])


@pytest.mark.parametrize("modcod", [1, 16, 27])
def test_bch_encoders_agree(modcod):
    from frx_model import bch
    frame = tx.build_frame(modcod, seed=200 + modcod)
    assert bch.encode(frame["info"], modcod) == tx.bch_encode(frame["info"], modcod)


def test_bch_corrects_twelve_errors():
    frame = tx.build_frame(10, seed=300)
    bits = list(frame["bch"])
    for position in range(0, 12 * 1187, 1187):
        bits[position] ^= 1
    decoded = frx.expected_dfr(bits, 10)
    assert decoded["pass"]
    assert decoded["corrected"] == 12
    from frx_model import bch
    assert decoded["beats"] == bch.dfr_beats(frame["info"])


def test_frame_sequence_with_rejects():
    frames = [tx.build_frame(27, seed=400),
              tx.build_frame(13, seed=401, pls_modcod=28),
              tx.build_frame(13, seed=402),
              tx.build_frame(19, seed=403, pls_type=2),
              tx.build_frame(5, seed=404)]
    results = frx.expected_llr(received(frames))
    assert [result["accepted"] for result in results] == [True, False, True, False, True]
    assert [result["reject_cause"] for result in results] == \
        [None, c.REJECT_NO_SHORT_CODE, None, c.REJECT_NO_PILOTS, None]
    for frame, result in zip(frames, results):
        if result["accepted"]:
            assert result["modcod"] == frame["modcod"]
            mismatch = first_mismatch(frx.llr_from_beats(result["beats"]), frame["ldpc"])
            assert mismatch is None, "codeword bit %d: llr %d, sent %d" % mismatch
        else:
            assert result["beats"] == []


def test_noisy_frame_signs():
    frame = tx.build_frame(4, seed=500)
    [result] = frx.expected_llr(received([frame], seed=2, snr_db=12.0))
    assert result["accepted"]
    llrs = frx.llr_from_beats(result["beats"])
    errors = sum((llr > 0) != (bit == 0) for llr, bit in zip(llrs, frame["ldpc"]))
    assert errors < 0.001 * len(llrs)
    assert max(abs(llr) for llr in llrs) <= 15


def test_truncated_and_skipped_frames():
    frames = [tx.build_frame(24, seed=600), tx.build_frame(12, seed=601),
              tx.build_frame(26, seed=602)]
    samples = received(frames)
    samples[0] = samples[0][:3000]
    results = frx.expected_llr(samples)
    assert results[0]["truncated"] and results[0]["beats"] == []
    for frame, result in zip(frames[1:], results[1:]):
        assert result["accepted"] and not result["truncated"]
        mismatch = first_mismatch(frx.llr_from_beats(result["beats"]), frame["ldpc"])
        assert mismatch is None, "codeword bit %d: llr %d, sent %d" % mismatch

    skipped = frx.expected_llr(received(frames[1:]), take=[0, 1])
    assert not skipped[0]["taken"] and skipped[0]["beats"] == []
    assert skipped[1]["modcod"] == 26 and len(skipped[1]["beats"]) == 675
