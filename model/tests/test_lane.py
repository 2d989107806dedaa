import math
import random

import pytest

from frx_model import lane
from frx_model.constants import (
    APSK16, APSK16_GAMMA, APSK32, APSK32_GAMMA, BITS_PER_SYMBOL, LLR_SHIFT_DEFAULT, VALID_MODCODS,
    modulation, rate,
)


def exact_radii(modcod):
    mod = modulation(modcod)
    if mod == APSK16:
        gamma = APSK16_GAMMA[rate(modcod)]
        inner = math.sqrt(4 / (1 + 3 * gamma ** 2))
        return (inner, gamma * inner)
    if mod == APSK32:
        gamma1, gamma2 = APSK32_GAMMA[rate(modcod)]
        inner = math.sqrt(8 / (1 + 3 * gamma1 ** 2 + 4 * gamma2 ** 2))
        return (inner, gamma1 * inner, gamma2 * inner)
    return (1.0,)


def float_points(modcod):
    mod = modulation(modcod)
    radii = exact_radii(modcod)
    result = []
    for position, (ring, labels, unit) in enumerate(lane.RINGS[mod]):
        radius = 256 * radii[min(position, len(radii) - 1)]
        for label, index in labels.items():
            angle = index * unit * math.pi / 48
            result.append((label, radius * math.cos(angle), radius * math.sin(angle)))
    return result


def float_differences(i, q, modcod):
    bits = BITS_PER_SYMBOL[modulation(modcod)]
    table = [(label, (i - x) ** 2 + (q - y) ** 2) for label, x, y in float_points(modcod)]
    result = []
    for b in range(bits):
        mask = 1 << (bits - 1 - b)
        result.append(min(d for label, d in table if label & mask)
                      - min(d for label, d in table if not label & mask))
    return result


@pytest.mark.parametrize("modcod", VALID_MODCODS)
def test_radii_are_rounded_ring_ratios(modcod):
    used = [r for r in lane.RADIUS[modcod] if r]
    exact = [256 * r for r in exact_radii(modcod)]
    assert used == [round(r) for r in exact]
    for radius, value in zip(used[1:], exact[1:]):
        assert abs(radius / used[0] - value / exact[0]) <= 0.5 / used[0] * (1 + value / exact[0])


def test_direction_table_is_rounded():
    for units, (cos, sin) in lane.DIRECTION.items():
        angle = units * math.pi / 48
        assert cos == round(128 * math.cos(angle))
        assert sin == round(128 * math.sin(angle))
    cosines = [lane.DIRECTION[k][0] for k in sorted(lane.DIRECTION)]
    assert cosines == sorted(cosines, reverse=True)


@pytest.mark.parametrize("modcod", VALID_MODCODS)
@pytest.mark.parametrize("turn", [(512, 0), (0, 512), (-362, 362), (1024, 0)])
def test_noiseless_signs_agree_with_float_reference(modcod, turn):
    zr, zi = turn
    gain = math.hypot(zr, zi) / 512
    for label, x, y in float_points(modcod):
        # received point that the correction maps back onto the constellation point
        received = complex(x, y) / (complex(zr, zi) / 512)
        i, q = round(received.real), round(received.imag)
        model = lane.differences(i, q, zr, zi, modcod)
        reference = float_differences(x, y, modcod)
        bits = len(model)
        for b, (value, expected) in enumerate(zip(model, reference)):
            bit = (label >> (bits - 1 - b)) & 1
            assert (value > 0) == (expected > 0) == (bit == 0), (modcod, label, b, gain)


@pytest.mark.parametrize("modcod", VALID_MODCODS)
def test_random_symbols_track_float_reference(modcod):
    rng = random.Random(modcod)
    for _ in range(300):
        i = rng.randint(-400, 400)
        q = rng.randint(-400, 400)
        model = lane.differences(i, q, 512, 0, modcod)
        reference = float_differences(i, q, modcod)
        # rounded radii, 1/128 directions and the floor of each projection cost up to 2900 here
        for value, expected in zip(model, reference):
            assert abs(value - expected) <= 0.02 * abs(expected) + 3072


def test_default_shift_gives_large_noiseless_llrs():
    for modcod in VALID_MODCODS:
        mod = modulation(modcod)
        smallest = 15
        for label, x, y in float_points(modcod):
            llrs = lane.demap(round(x), round(y), 512, 0, modcod)
            smallest = min(smallest, min(abs(v) for v in llrs))
        if mod == APSK32:
            assert 6 <= smallest <= 12
        elif mod == APSK16:
            assert 7 <= smallest <= 12
        else:
            assert smallest == 15
    assert lane.register_value(LLR_SHIFT_DEFAULT) == 0xABBD


def test_saturation_is_symmetric():
    rng = random.Random(7)
    seen = set()
    for _ in range(2000):
        modcod = rng.choice(VALID_MODCODS)
        llrs = lane.demap(rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(-2048, 2047),
                          rng.randint(-2048, 2047), modcod, rng.randint(0, 0xFFFF))
        assert len(llrs) == BITS_PER_SYMBOL[modulation(modcod)]
        assert all(-15 <= v <= 15 for v in llrs)
        seen.update(llrs)
    assert {-15, 15} <= seen


def test_correction_rounds_and_saturates():
    assert lane.correct(100, -50, 512, 0) == (100, -50)
    assert lane.correct(1, 0, 256, 0) == (1, 0)
    assert lane.correct(-1, 0, 256, 0) == (0, 0)
    assert lane.correct(-512, -512, 2047, 2047) == (0, -1023)
    assert lane.correct(511, 0, 2047, 0) == (1023, 0)
