import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from frx_model import channel, frx, tx  # noqa: E402
from frx_model import frontend as fe  # noqa: E402

PHASE = 0.3
AMPLITUDE = 160.0
STEPS_PER_CYCLE = 1 << 24


def received(frames, freq, phase=PHASE):
    symbols = [symbol for frame in frames for symbol in frame["symbols"]]
    samples = channel.impair(symbols, 1, phase_rad=phase, freq_cycles_per_symbol=freq,
                             amplitude=AMPLITUDE)
    split = []
    start = 0
    for frame in frames:
        split.append(samples[start:start + len(frame["symbols"])])
        start += len(frame["symbols"])
    return split


def sign_errors(result, frame):
    # a zero LLR has no sign, so it counts as wrong
    llrs = frx.llr_from_beats(result["beats"])
    return sum(1 for value, bit in zip(llrs, frame["ldpc"]) if (value <= 0 if bit == 0 else value >= 0))


def word(freq):
    return round(freq * STEPS_PER_CYCLE)


class RecordingTracker(fe.Tracker):
    steps = []

    def step(self):
        RecordingTracker.steps.append(self.freq)
        super().step()


def test_seed_word_and_rotation(monkeypatch):
    frames = [tx.build_frame(19, seed=10), tx.build_frame(25, seed=11)]
    samples = received(frames, 3e-5)
    plain = fe.run_frontend(samples)
    seeded = fe.run_frontend(samples, seeds=[None, 700])

    # the first frame is untouched; the second loads 700 at header symbol 0
    assert seeded[0]["rot"] == plain[0]["rot"]
    assert seeded[0]["frequency"] == plain[0]["frequency"]
    assert seeded[1]["seed"] == 700 and plain[1]["seed"] is None
    assert seeded[1]["frequency_before"] == plain[0]["frequency"]
    assert seeded[1]["frequency_changes"][0] == (0, 700)
    assert fe.frequency_at(seeded[1], 0) == 700
    assert seeded[1]["frequency"] == seeded[1]["frequency_changes"][-1][1]
    assert seeded[1]["rot"] != plain[1]["rot"]

    # header symbol 0 steps by the old word and symbol 1 by the seed
    RecordingTracker.steps = []
    monkeypatch.setattr(fe, "Tracker", RecordingTracker)
    fe.run_frontend(samples, seeds=[None, 700])
    first = len(samples[0])
    assert RecordingTracker.steps[first] == plain[0]["frequency"]
    assert RecordingTracker.steps[first + 1] == 700

    # the SOF load takes the phase step of symbol 0 out again, so the data sees the same
    # rotation words as a tracker that had held 700 from the start of the frame
    class Preset(fe.Tracker):
        def __init__(self):
            super().__init__()
            self.freq = 700

    monkeypatch.setattr(fe, "Tracker", Preset)
    alone = fe.run_frontend(samples[1:])
    assert alone[0]["rot"] == seeded[1]["rot"]
    assert alone[0]["frequency"] == seeded[1]["frequency"]


def test_seed_waits_for_a_taken_frame():
    frames = [tx.build_frame(24, seed=20), tx.build_frame(12, seed=21), tx.build_frame(26, seed=22)]
    samples = received(frames, 2e-5)
    plain = fe.run_frontend(samples, take=[1, 0, 1])
    seeded = fe.run_frontend(samples, take=[1, 0, 1], seeds=[None, -300, None])

    # the skipped frame leaves the word alone and the load goes to the next taken frame
    assert seeded[1]["seed"] is None and seeded[1]["frequency"] == plain[0]["frequency"]
    assert seeded[1]["frequency_changes"] == []
    assert seeded[2]["seed"] == -300 and seeded[2]["frequency_changes"][0] == (0, -300)
    assert seeded[2]["rot"] != plain[2]["rot"]

    # a second request before the load replaces the value, and there is one load only
    twice = fe.run_frontend(samples, take=[1, 0, 1], seeds=[None, -300, 450])
    assert twice[2]["seed"] == 450
    assert [change for change in twice[2]["frequency_changes"] if change[0] == 0] == [(0, 450)]


def test_no_seed_keeps_the_release_behaviour():
    frames = [tx.build_frame(27, seed=30), tx.build_frame(27, seed=31)]
    samples = received(frames, 4e-5)
    plain = fe.run_frontend(samples)
    unseeded = fe.run_frontend(samples, seeds=[None, None])
    assert [r["rot"] for r in unseeded] == [r["rot"] for r in plain]
    assert [r["frequency"] for r in unseeded] == [r["frequency"] for r in plain]


def test_rejected_frame_uses_the_load():
    frames = [tx.build_frame(13, seed=40, pls_modcod=0), tx.build_frame(24, seed=41)]
    samples = received(frames, 3e-5)
    results = fe.run_frontend(samples, seeds=[612, None])
    assert not results[0]["accepted"] and results[0]["seed"] == 612
    assert results[0]["frequency"] == 612
    assert results[1]["frequency_before"] == 612 and results[1]["seed"] is None


def test_seed_wraps_to_24_bits():
    frames = [tx.build_frame(24, seed=50)]
    samples = received(frames, 0.0)
    results = fe.run_frontend(samples, seeds=[(1 << 24) - 5])
    assert results[0]["seed"] == -5


# tolerance of 32APSK 8/9, noise-free

@pytest.mark.parametrize("freq", [1.5e-5, -1.5e-5])
def test_first_frame_clean_unseeded(freq):
    frame = tx.build_frame(27, seed=60)
    [result] = frx.expected_llr(received([frame], freq))
    assert sign_errors(result, frame) == 0


@pytest.mark.parametrize("freq", [2e-5, -2e-5])
def test_first_frame_fails_unseeded(freq):
    frame = tx.build_frame(27, seed=60)
    [result] = frx.expected_llr(received([frame], freq))
    assert sign_errors(result, frame) > 0


@pytest.mark.parametrize("freq", [5e-5, -5e-5, 1e-4])
def test_first_frame_seeded(freq):
    frame = tx.build_frame(27, seed=61)
    samples = received([frame], freq)
    [unseeded] = frx.expected_llr(samples)
    [seeded] = frx.expected_llr(samples, seeds=[word(freq)])
    assert sign_errors(unseeded, frame) > 0
    assert sign_errors(seeded, frame) == 0

    # 252 steps (1.5e-5) around the seed still decode, 336 steps (2e-5) do not
    for offset in (-252, 252):
        [near] = frx.expected_llr(samples, seeds=[word(freq) + offset])
        assert sign_errors(near, frame) == 0
    for offset in (-336, 336):
        [far] = frx.expected_llr(samples, seeds=[word(freq) + offset])
        assert sign_errors(far, frame) > 0


@pytest.mark.parametrize("freq", [5e-5, 1e-4, -1e-4])
def test_later_frames_clean_unseeded(freq):
    frames = [tx.build_frame(27, seed=62), tx.build_frame(27, seed=63), tx.build_frame(27, seed=64)]
    results = frx.expected_llr(received(frames, freq))
    assert sign_errors(results[0], frames[0]) > 0
    assert sign_errors(results[1], frames[1]) == 0
    assert sign_errors(results[2], frames[2]) == 0
    assert abs(results[2]["frequency"] - word(freq)) < 16
