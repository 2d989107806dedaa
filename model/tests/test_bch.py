import random

import pytest

from frx_model import bch
from frx_model import constants as c

# one modcod per code size
MODCOD_BY_RATE = {}
for _modcod in c.VALID_MODCODS:
    MODCOD_BY_RATE.setdefault(c.rate(_modcod), _modcod)
SIZE_MODCODS = sorted(MODCOD_BY_RATE.values())


def random_bits(rng, count):
    return [rng.randrange(2) for _ in range(count)]


def with_errors(rng, codeword, count):
    received = list(codeword)
    for position in rng.sample(range(len(codeword)), count):
        received[position] ^= 1
    return received


# textbook decoder: all 2t Berlekamp-Massey steps with inversion, locator roots
# at alpha^-i for the exponent i = N-1-p of transmitted position p

def reference_decode(bits, modcod):
    k_bch, n_bch = bch.sizes(modcod)
    syndromes = []
    for index in range(1, 2 * c.BCH_T + 1):
        value = 0
        for bit in bits:
            value = bch.gf_mul(value, bch.alpha_power(index)) ^ bit
        syndromes.append(value)

    locator, previous, length, gap, last = [1], [1], 0, 1, 1
    for n in range(2 * c.BCH_T):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= bch.gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            gap += 1
            continue
        factor = bch.gf_mul(discrepancy, bch.EXP[(bch.FIELD_ORDER - bch.LOG[last]) % bch.FIELD_ORDER])
        term = [0] * gap + [bch.gf_mul(factor, value) for value in previous]
        size = max(len(locator), len(term))
        updated = [(locator[i] if i < len(locator) else 0) ^ (term[i] if i < len(term) else 0)
                   for i in range(size)]
        if 2 * length <= n:
            previous, length, last, gap = locator, n + 1 - length, discrepancy, 1
        else:
            gap += 1
        locator = updated

    roots = []
    for position in range(n_bch):
        exponent = n_bch - 1 - position
        total = 0
        for k, coefficient in enumerate(locator):
            total ^= bch.gf_mul(coefficient, bch.alpha_power(-exponent * k))
        if total == 0:
            roots.append(position)
    degree = max((i for i, value in enumerate(locator) if value), default=0)
    passed = length <= c.BCH_T and degree == length and len(roots) == length
    return passed, roots


def test_generator_polynomial():
    generator = bch.generator_polynomial()
    assert generator.bit_length() - 1 == 168
    assert bch.minimal_polynomial(1) == c.BCH_PRIMITIVE
    for rate, modcod in MODCOD_BY_RATE.items():
        k_bch, n_bch = c.BCH_SIZES[rate]
        assert n_bch - k_bch == 168


@pytest.mark.parametrize("modcod", SIZE_MODCODS)
@pytest.mark.parametrize("errors", [0, 1, 12])
def test_round_trip(modcod, errors):
    rng = random.Random(modcod * 100 + errors)
    k_bch, n_bch = bch.sizes(modcod)
    info = random_bits(rng, k_bch)
    codeword = bch.encode(info, modcod)
    assert len(codeword) == n_bch
    assert codeword[:k_bch] == info

    result = bch.decode(with_errors(rng, codeword, errors), modcod)
    assert result["pass"]
    assert result["info"] == info
    assert result["corrected"] == errors


@pytest.mark.parametrize("modcod", SIZE_MODCODS)
def test_errors_at_the_ends(modcod):
    rng = random.Random(modcod)
    k_bch, n_bch = bch.sizes(modcod)
    info = random_bits(rng, k_bch)
    received = bch.encode(info, modcod)
    for position in (0, 1, 7, 8, 15, k_bch - 1, k_bch, n_bch - 9, n_bch - 8, n_bch - 1):
        received[position] ^= 1
    result = bch.decode(received, modcod)
    assert result["pass"] and result["info"] == info and result["corrected"] == 10


@pytest.mark.parametrize("modcod", SIZE_MODCODS)
def test_too_many_errors_fail(modcod):
    rng = random.Random(1000 + modcod)
    k_bch, _ = bch.sizes(modcod)
    failures = 0
    trials = 6
    for trial in range(trials):
        info = random_bits(rng, k_bch)
        result = bch.decode(with_errors(rng, bch.encode(info, modcod), 13 + 3 * trial), modcod)
        if not result["pass"]:
            failures += 1
            assert result["corrected"] == 0
    assert failures == trials


@pytest.mark.parametrize("modcod", [1, 3, 10])
def test_against_textbook_decoder(modcod):
    rng = random.Random(77 + modcod)
    k_bch, n_bch = bch.sizes(modcod)
    for errors in (0, 5, 12, 13, 14, 18, 25, 40):
        info = random_bits(rng, k_bch)
        received = with_errors(rng, bch.encode(info, modcod), errors)
        result = bch.decode(received, modcod)
        passed, roots = reference_decode(received, modcod)
        assert result["pass"] == passed
        expected = list(received)
        for position in roots:
            expected[position] ^= 1
        assert result["info"] == expected[:k_bch]


def test_beats():
    bits = [1, 0, 1] + [0] * 12 + [1] + [1] * 8
    assert bch.hard_beats(bits) == [0x8005, 0x00FF]
    assert bch.dfr_beats(bits[:16]) == [0x8005]
    assert len(bch.dfr_beats([0] * 14232)) == 890
    assert len(bch.hard_beats([0] * 14400)) == 900


def return_beats(bits, modcod):
    beats = bch.hard_beats(bits)
    return [{"sof": int(j == 0), "eof": int(j == len(beats) - 1), "modcod": modcod, "data": data}
            for j, data in enumerate(beats)]


def test_run_returns_errors():
    rng = random.Random(5)
    modcod = 1
    k_bch, _ = bch.sizes(modcod)
    good = return_beats(bch.encode(random_bits(rng, k_bch), modcod), modcod)

    truncated = [dict(beat) for beat in good[:50]]
    truncated[-1]["eof"] = 1
    long = [dict(beat) for beat in good]
    long[-1]["eof"] = 0
    long += [{"sof": 0, "eof": 0, "modcod": modcod, "data": 0},
             {"sof": 0, "eof": 1, "modcod": modcod, "data": 0}]
    orphan = [dict(beat, sof=0) for beat in good[:3]]
    orphan[-1]["eof"] = 1
    invalid = [dict(beat, modcod=11) for beat in good]

    output, events = bch.run_returns(orphan + truncated + good + long + invalid + good)
    assert events == {"pass": 2, "fail": 3, "len_error": 2, "dropped": 1, "corrected": 0}
    assert len(output) == 2 * 192
    assert output[191]["eof"] == 1 and output[191]["pass"] == 1
