import random

import numpy as np
import pytest

from frx_model import dint
from frx_model.constants import BITS_PER_SYMBOL, FRAME_BITS, QPSK, VALID_MODCODS, modulation


def interleave(llrs, modcod):
    """Column-row bit interleaver of ETSI EN 302 307-1, clause 5.3.3. Bits are written
    column by column and read row by row, MSB first. 8PSK rate 3/5 reads columns 3, 2, 1."""
    mod = modulation(modcod)
    m = BITS_PER_SYMBOL[mod]
    if mod == QPSK:
        return [list(row) for row in np.array(llrs).reshape(-1, 2)]
    matrix = np.array(llrs).reshape(m, -1).T
    if modcod == 12:
        matrix = matrix[:, ::-1]
    return [list(row) for row in matrix]


def random_llrs(seed):
    rng = random.Random(seed)
    return [rng.randint(-15, 15) for _ in range(FRAME_BITS)]


@pytest.mark.parametrize("modcod", VALID_MODCODS)
def test_round_trip(modcod):
    llrs = random_llrs(modcod)
    rows = interleave(llrs, modcod)
    assert len(rows) == FRAME_BITS // BITS_PER_SYMBOL[modulation(modcod)]
    assert dint.deinterleave(rows, modcod) == llrs


def test_rate_three_fifths_differs():
    llrs = random_llrs(1)
    rows = interleave(llrs, 12)
    assert dint.deinterleave(rows, 13) != llrs
    assert dint.deinterleave(rows, 12) == llrs


def test_beat_packing():
    llrs = list(range(-12, 12)) * (FRAME_BITS // 24)
    beats = dint.ldpc_beats(llrs)
    assert len(beats) == 675
    assert beats[0] & 0x1F == (-12) & 0x1F
    assert (beats[0] >> 115) & 0x1F == 11
    assert all(b < 1 << 120 for b in beats)


@pytest.mark.parametrize("modcod,words", [(4, 1350), (12, 1350), (18, 1352), (24, 1350)])
def test_word_count(modcod, words):
    assert len(dint.bank_words(random_llrs(2), modcod)) == words


def test_16apsk_padding():
    llrs = random_llrs(3)
    words = dint.bank_words(llrs, 18)
    for column in range(4):
        last = words[338 * column + 337]
        assert last >> 30 == 0
        assert last == dint.pack(llrs[4050 * column + 4044:4050 * column + 4050])
        assert words[338 * column] == dint.pack(llrs[4050 * column:4050 * column + 12])


def test_bank_location():
    assert dint.bank_location(0) == (0, 0)
    assert dint.bank_location(1351) == (1, 450)
    assert max(dint.bank_location(w)[1] for w in range(1352)) < 512


@pytest.mark.parametrize("modcod", [4, 12, 15, 18, 19, 22, 24, 27])
def test_read_alignment(modcod):
    llrs = random_llrs(modcod + 100)
    words = dint.bank_words(llrs, modcod)
    assert dint.read_beats(words, modcod) == dint.ldpc_beats(llrs)


def test_read_shift_16apsk():
    shifts = [dint.read_shift(q, 18) for q in range(676)]
    assert shifts[168] == 0 and shifts[169] == 3
    assert shifts[337] == 3 and shifts[338] == 2
    assert shifts[506] == 2 and shifts[507] == 1
    assert shifts[675] == 1
