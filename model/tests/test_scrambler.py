import functools

import numpy
import pytest

from frx_model import channel, frontend, frx, scrambler, tx
from frx_model import constants as c

PERIOD = scrambler.PERIOD
OFFSET = scrambler.OFFSET
GOLD_CODE = 1000


@functools.lru_cache(maxsize=None)
def direct_sequences():
    """x and y by their recurrences, long enough for z(i+131072) over a whole period."""
    length = 2 * PERIOD + OFFSET + 18
    x = bytearray(length)
    y = bytearray(length)
    x[0] = 1
    y[:18] = b"\x01" * 18
    for i in range(length - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return numpy.frombuffer(bytes(x), dtype=numpy.uint8), numpy.frombuffer(bytes(y), dtype=numpy.uint8)


def direct_rotations(code, length):
    x, y = direct_sequences()
    index = numpy.arange(length)
    z = x[(index + code) % PERIOD] ^ y[index]
    z_late = x[(index + OFFSET + code) % PERIOD] ^ y[(index + OFFSET) % PERIOD]
    return (2 * z_late + z).tolist()


def test_sequences_have_full_period():
    x, y = direct_sequences()
    assert numpy.array_equal(x[:PERIOD], x[PERIOD:2 * PERIOD])
    assert numpy.array_equal(y[:PERIOD], y[PERIOD:2 * PERIOD])
    assert int(x[:PERIOD].sum()) == 1 << 17


def test_taps_equal_direct_definition():
    # register bit k holds x(i+k) and y(i+k); the taps must give z(i+131072) for every i
    x, y = direct_sequences()
    x_taps, y_taps = scrambler.taps()
    assert x_taps and y_taps
    index = numpy.arange(PERIOD)
    from_taps = numpy.zeros(PERIOD, dtype=numpy.uint8)
    for k in x_taps:
        from_taps ^= x[index + k]
    for k in y_taps:
        from_taps ^= y[index + k]
    direct = x[index + OFFSET] ^ y[index + OFFSET]
    assert numpy.array_equal(from_taps, direct)


def test_root_from_code():
    assert scrambler.root_from_code(0) == 1
    register = 1
    stepped = {0: 1}
    for n in range(1, 4097):
        register = scrambler.step_x(register)
        stepped[n] = register
    for n in (1, 7, 17, 18, 19, 131, GOLD_CODE, 4096):
        assert scrambler.root_from_code(n) == stepped[n]
    assert scrambler.step_x(scrambler.root_from_code(PERIOD - 1)) == 1
    with pytest.raises(ValueError):
        scrambler.root_from_code(PERIOD)


@pytest.mark.parametrize("code", [0, 1, GOLD_CODE, PERIOD - 1])
def test_sequence_equals_definition(code):
    length = 8280
    expected = direct_rotations(code, length)
    assert scrambler.sequence(scrambler.root_from_code(code), length) == expected
    assert set(expected) == {0, 1, 2, 3}


def test_scramble_then_descramble():
    generator = numpy.random.default_rng(3)
    length = 8280
    samples = [(int(i), int(q)) for i, q in generator.integers(-511, 512, (length, 2))]
    for root in (c.SCRAMBLE_ROOT_DEFAULT, scrambler.root_from_code(GOLD_CODE)):
        sent = scrambler.scramble([complex(i, q) for i, q in samples], root)
        assert [(int(s.real), int(s.imag)) for s in sent] != samples
        rotations = scrambler.sequence(root, length)
        back = [scrambler.descramble(int(s.real), int(s.imag), r) for s, r in zip(sent, rotations)]
        assert back == samples


def test_descramble_saturates():
    assert scrambler.descramble(-512, -512, 0) == (-512, -512)
    assert scrambler.descramble(-512, 7, 1) == (7, 511)
    assert scrambler.descramble(-512, -512, 2) == (511, 511)
    assert scrambler.descramble(7, -512, 3) == (511, 7)
    assert scrambler.descramble(511, -512, 1) == (-512, -511)
    for r in range(4):
        i, q = scrambler.descramble(-512, -512, r)
        assert -512 <= min(i, q) and max(i, q) <= 511


def received(frames, phase=0.3, freq=5e-6):
    symbols = [s for frame in frames for s in frame["symbols"]]
    samples = channel.impair(symbols, 1, phase_rad=phase, freq_cycles_per_symbol=freq,
                             amplitude=160.0)
    split, start = [], 0
    for frame in frames:
        split.append(samples[start:start + len(frame["symbols"])])
        start += len(frame["symbols"])
    return split


@pytest.mark.parametrize("modcod", [4, 13, 20, 26])
def test_scrambled_frame_gives_unscrambled_llrs(modcod):
    plain = tx.build_frame(modcod, seed=30 + modcod, root=None)
    sent = tx.build_frame(modcod, seed=30 + modcod)
    [before] = received([plain])
    [after] = received([sent])
    assert after != before
    assert scrambler.descramble_frame(after, c.SCRAMBLE_ROOT_DEFAULT) == before

    [expected] = frx.expected_llr([before], scramble=[None])
    [result] = frx.expected_llr([after])
    assert expected["accepted"] and result["accepted"]
    assert result["beats"] == expected["beats"]
    llrs = frx.llr_from_beats(result["beats"])
    assert all((llr > 0) == (bit == 0) and llr != 0 for llr, bit in zip(llrs, sent["ldpc"]))


def test_other_root_and_sequence_of_roots():
    root = scrambler.root_from_code(GOLD_CODE)
    frames = [tx.build_frame(25, seed=40, root=root), tx.build_frame(4, seed=41),
              tx.build_frame(16, seed=42, root=None)]
    results = frx.expected_llr(received(frames), scramble=[root, c.SCRAMBLE_ROOT_DEFAULT, None])
    for frame, result in zip(frames, results):
        assert result["accepted"] and result["modcod"] == frame["modcod"]
        llrs = frx.llr_from_beats(result["beats"])
        assert all((llr > 0) == (bit == 0) for llr, bit in zip(llrs, frame["ldpc"]))


def sign_errors(result, frame):
    llrs = frx.llr_from_beats(result["beats"])
    return sum((llr > 0) != (bit == 0) for llr, bit in zip(llrs, frame["ldpc"])) / len(llrs)


@pytest.mark.parametrize("wrong", ["default", "bypass"])
def test_wrong_root_is_not_the_same_frame(wrong):
    root = scrambler.root_from_code(GOLD_CODE)
    frame = tx.build_frame(4, seed=50, root=root)
    [samples] = received([frame])
    [good] = frx.expected_llr([samples], scramble=[root])
    receive_with = c.SCRAMBLE_ROOT_DEFAULT if wrong == "default" else None
    [bad] = frx.expected_llr([samples], scramble=[receive_with])

    # the header is not scrambled, so the frame is still taken, but its payload is lost
    assert good["accepted"] and bad["accepted"]
    assert sign_errors(good, frame) == 0
    assert bad["beats"] != good["beats"]
    assert sign_errors(bad, frame) > 0.3

    # the pilots of the first block no longer add up
    start = c.HEADER_SYMBOLS + frontend.GROUP_DATA
    pilots = slice(start, start + c.PILOT_SYMBOLS)
    right = scrambler.descramble_frame(samples, root)[pilots]
    wrong_pilots = scrambler.descramble_frame(samples, receive_with)[pilots]
    right_sum = abs(complex(*frontend.correlate(right, True)))
    wrong_sum = abs(complex(*frontend.correlate(wrong_pilots, True)))
    assert wrong_sum < 0.5 * right_sum


def test_scramble_argument_checked():
    with pytest.raises(ValueError):
        frontend.run_frontend([[(0, 0)] * 100], scramble=[1, 1])
    with pytest.raises(ValueError):
        scrambler.sequence(0, 10)
