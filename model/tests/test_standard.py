import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from frx_model import bch, frontend, tx  # noqa: E402
from frx_model import constants as c  # noqa: E402

# figures typed from ETSI EN 302 307-1 V1.4.1, independent of the model's constants:
# labels MSB first against angle counter-clockwise from the I axis, in units of the ring's step

QPSK_STEP = math.pi / 4
QPSK = {"00": 1, "10": 3, "11": 5, "01": 7}

PSK8_STEP = math.pi / 4
PSK8 = {"001": 0, "000": 1, "100": 2, "110": 3, "010": 4, "011": 5, "111": 6, "101": 7}

APSK16_INNER_STEP = math.pi / 4
APSK16_INNER = {"1100": 1, "1110": 3, "1111": 5, "1101": 7}
APSK16_OUTER_STEP = math.pi / 12
APSK16_OUTER = {"0100": 1, "0000": 3, "1000": 5, "1010": 7, "0010": 9, "0110": 11,
                "0111": 13, "0011": 15, "1011": 17, "1001": 19, "0001": 21, "0101": 23}

APSK32_RING1_STEP = math.pi / 4
APSK32_RING1 = {"10001": 1, "10101": 3, "10111": 5, "10011": 7}
APSK32_RING2_STEP = math.pi / 12
APSK32_RING2 = {"10000": 1, "00000": 3, "00001": 5, "00101": 7, "00100": 9, "10100": 11,
                "10110": 13, "00110": 15, "00111": 17, "00011": 19, "00010": 21, "10010": 23}
APSK32_RING3_STEP = math.pi / 8
APSK32_RING3 = ["11000", "01000", "11001", "01001", "01101", "11101", "01100", "11100",
                "11110", "01110", "11111", "01111", "01011", "11011", "01010", "11010"]

# ring ratios, tables 9 and 10
APSK16_GAMMA = {19: 2.85, 20: 2.75, 21: 2.70, 22: 2.60, 18: 3.15}
APSK32_GAMMA = {24: (2.84, 5.27), 25: (2.72, 4.87), 26: (2.64, 4.64), 27: (2.54, 4.33)}

# pl header, clause 5.5.2
SOF = "01100011010010111010000010"
PLS_SCRAMBLE = "0111000110011101100000111100100101010011010000100010110111111010"
PLS_ROWS = ["01" * 16, "0011" * 8, "00001111" * 4, ("0" * 8 + "1" * 8) * 2,
            "0" * 16 + "1" * 16, "1" * 32]

# short frame bch, table 5b (K_bch, N_bch) by nominal rate and table 6b by powers of x
BCH_SHORT = {"1/4": (3072, 3240), "1/3": (5232, 5400), "2/5": (6312, 6480), "1/2": (7032, 7200),
             "3/5": (9552, 9720), "2/3": (10632, 10800), "3/4": (11712, 11880),
             "4/5": (12432, 12600), "5/6": (13152, 13320), "8/9": (14232, 14400)}
BCH_SHORT_POLYNOMIALS = [
    (0, 1, 3, 5, 14),
    (0, 6, 8, 11, 14),
    (0, 1, 2, 6, 9, 10, 14),
    (0, 4, 7, 8, 10, 12, 14),
    (0, 2, 4, 6, 8, 9, 11, 13, 14),
    (0, 3, 7, 8, 9, 13, 14),
    (0, 2, 5, 6, 7, 10, 11, 13, 14),
    (0, 5, 8, 9, 10, 11, 14),
    (0, 1, 2, 3, 9, 10, 14),
    (0, 3, 6, 9, 11, 12, 14),
    (0, 4, 11, 12, 14),
    (0, 1, 2, 3, 5, 6, 7, 8, 10, 13, 14),
]


def angle_units(point, step):
    units = cmath.phase(point) / step
    nearest = round(units)
    assert abs(units - nearest) < 1e-9
    return nearest % round(2 * math.pi / step)


def ring_of(points, labels, width):
    return {format(label, f"0{width}b"): points[label] for label in labels}


def check_ring(points, table, step):
    for label, index in table.items():
        assert angle_units(points[label], step) == index, f"label {label}"


def labelled(modcod, width):
    return {format(label, f"0{width}b"): point for label, point in tx.constellation(modcod).items()}


def test_sof():
    assert len(SOF) == 26
    assert int(SOF, 2) == 0x18D2E82
    bits = tx.header_bits(4, 3)[:26]
    assert "".join(map(str, bits)) == SOF


def test_qpsk_labels():
    points = labelled(4, 2)
    assert set(points) == set(QPSK)
    check_ring(points, QPSK, QPSK_STEP)


def test_8psk_labels():
    points = labelled(14, 3)
    assert set(points) == set(PSK8)
    check_ring(points, PSK8, PSK8_STEP)


@pytest.mark.parametrize("modcod", sorted(APSK16_GAMMA))
def test_16apsk_labels(modcod):
    points = labelled(modcod, 4)
    check_ring(points, APSK16_INNER, APSK16_INNER_STEP)
    check_ring(points, APSK16_OUTER, APSK16_OUTER_STEP)
    inner = abs(points["1100"])
    for label in APSK16_OUTER:
        assert abs(points[label]) / inner == pytest.approx(APSK16_GAMMA[modcod])


@pytest.mark.parametrize("modcod", sorted(APSK32_GAMMA))
def test_32apsk_labels(modcod):
    points = labelled(modcod, 5)
    check_ring(points, APSK32_RING1, APSK32_RING1_STEP)
    check_ring(points, APSK32_RING2, APSK32_RING2_STEP)
    check_ring(points, {label: k for k, label in enumerate(APSK32_RING3)}, APSK32_RING3_STEP)
    inner = abs(points["10001"])
    gamma1, gamma2 = APSK32_GAMMA[modcod]
    for label in APSK32_RING2:
        assert abs(points[label]) / inner == pytest.approx(gamma1)
    for label in APSK32_RING3:
        assert abs(points[label]) / inner == pytest.approx(gamma2)


def pls_code(modcod, frame_type):
    fields = format(modcod, "05b") + format(frame_type, "02b")
    word = [0] * 32
    for field, row in zip(fields[:6], PLS_ROWS):
        if field == "1":
            word = [w ^ int(r) for w, r in zip(word, row)]
    code = []
    for bit in word:
        code += [bit, bit ^ int(fields[6])]
    return [bit ^ int(mask) for bit, mask in zip(code, PLS_SCRAMBLE)]


@pytest.mark.parametrize("modcod,frame_type", [(4, 3), (14, 3), (25, 3), (0, 0), (31, 1)])
def test_pls_code(modcod, frame_type):
    assert tx.pls_bits(modcod, frame_type) == pls_code(modcod, frame_type)


def test_pls_scramble_receiver():
    assert "".join(str(frontend.scramble_bit(n)) for n in range(64)) == PLS_SCRAMBLE


def polynomial(powers):
    return sum(1 << power for power in powers)


def gf2_product(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf2_remainder(dividend, divisor):
    width = divisor.bit_length()
    while dividend.bit_length() >= width:
        dividend ^= divisor << (dividend.bit_length() - width)
    return dividend


def standard_generator():
    generator = 1
    for powers in BCH_SHORT_POLYNOMIALS:
        generator = gf2_product(generator, polynomial(powers))
    return generator


def test_bch_sizes_by_rate():
    assert c.BCH_SIZES == BCH_SHORT


@pytest.mark.parametrize("modcod", c.VALID_MODCODS)
def test_bch_sizes_by_modcod(modcod):
    assert bch.sizes(modcod) == BCH_SHORT[c.rate(modcod)]


def test_bch_field():
    assert c.BCH_PRIMITIVE == polynomial(BCH_SHORT_POLYNOMIALS[0])


def test_bch_generator():
    generator = standard_generator()
    assert generator.bit_length() - 1 == 168
    assert bch.generator_polynomial() == generator


@pytest.mark.parametrize("rate", sorted(BCH_SHORT))
def test_bch_codeword_divisible(rate):
    modcod = min(m for m in c.VALID_MODCODS if c.rate(m) == rate)
    k_bch, n_bch = BCH_SHORT[rate]
    rng = random.Random(modcod)
    info = [rng.randrange(2) for _ in range(k_bch)]
    codeword = bch.encode(info, modcod)
    assert len(codeword) == n_bch
    assert codeword[:k_bch] == info
    value = int("".join(map(str, codeword)), 2)
    assert gf2_remainder(value, standard_generator()) == 0
