import cmath
import math
import sys
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from frx_model import channel, scrambler, tx  # noqa: E402
from frx_model import constants as c  # noqa: E402

MODULATION_MODCODS = {c.QPSK: 4, c.PSK8: 13, c.APSK16: 19, c.APSK32: 25}
INTERLEAVER_MODCODS = (4, 12, 13, 19, 25)


def derotate_header(symbols):
    bits = []
    for index, symbol in enumerate(symbols[:c.HEADER_SYMBOLS]):
        reference = complex(1, 1) if index % 2 == 0 else complex(-1, 1)
        value = symbol * reference.conjugate() / math.sqrt(2.0)
        assert abs(value.imag) < 1e-12
        assert abs(abs(value.real) - 1.0) < 1e-12
        bits.append(0 if value.real > 0 else 1)
    return bits


def pls_codeword(modcod, frame_type):
    b = [(modcod >> 4) & 1, (modcod >> 3) & 1, (modcod >> 2) & 1, (modcod >> 1) & 1,
         modcod & 1, (frame_type >> 1) & 1, frame_type & 1]
    rows = ["01" * 16, "0011" * 8, "00001111" * 4, ("0" * 8 + "1" * 8) * 2,
            "0" * 16 + "1" * 16, "1" * 32]
    u = [sum(b[i] * int(rows[i][n]) for i in range(6)) % 2 for n in range(32)]
    code = []
    for bit in u:
        code += [bit, bit ^ b[6]]
    scramble = format(c.PLS_SCRAMBLE, "064b")
    return [bit ^ int(mask) for bit, mask in zip(code, scramble)]


# frame structure

@pytest.mark.parametrize("mod,length", [(c.QPSK, 8370), (c.PSK8, 5598), (c.APSK16, 4212),
                                        (c.APSK32, 3402)])
def test_frame_length(mod, length):
    assert c.frame_symbols(mod) == length
    assert len(tx.frame_layout(mod)) == length
    frame = tx.build_frame(MODULATION_MODCODS[mod], seed=1)
    assert len(frame["symbols"]) == length
    assert tx.frame_layout(mod).count("data") * c.BITS_PER_SYMBOL[mod] == c.FRAME_BITS


@pytest.mark.parametrize("mod,blocks", [(c.QPSK, 5), (c.PSK8, 3), (c.APSK16, 2), (c.APSK32, 2)])
def test_pilot_positions(mod, blocks):
    frame = tx.build_frame(MODULATION_MODCODS[mod], seed=2, root=None)
    expected = set()
    for block in range(blocks):
        start = c.HEADER_SYMBOLS + (block + 1) * 16 * c.SLOT_SYMBOLS + block * c.PILOT_SYMBOLS
        expected.update(range(start, start + c.PILOT_SYMBOLS))
    layout = tx.frame_layout(mod)
    assert {index for index, kind in enumerate(layout) if kind == "pilot"} == expected
    for index in expected:
        assert frame["symbols"][index] == pytest.approx(complex(1, 1) / math.sqrt(2.0))
    assert layout[-1] == "data"


def test_scrambling_after_header():
    plain = tx.build_frame(25, seed=7, root=None)
    sent = tx.build_frame(25, seed=7)
    assert sent["root"] == c.SCRAMBLE_ROOT_DEFAULT
    assert sent["symbols"][:c.HEADER_SYMBOLS] == plain["symbols"][:c.HEADER_SYMBOLS]
    rotations = scrambler.sequence(c.SCRAMBLE_ROOT_DEFAULT, len(sent["symbols"]) - c.HEADER_SYMBOLS)
    assert set(rotations) == {0, 1, 2, 3}
    for symbol, original, r in zip(sent["symbols"][c.HEADER_SYMBOLS:],
                                   plain["symbols"][c.HEADER_SYMBOLS:], rotations):
        assert symbol == pytest.approx(original * 1j ** r, abs=1e-12)


# header

@pytest.mark.parametrize("modcod", range(32))
@pytest.mark.parametrize("frame_type", range(4))
def test_header_bits_from_symbols(modcod, frame_type):
    symbols = tx.header_symbols(modcod, frame_type)
    bits = derotate_header(symbols)
    assert bits[:26] == [int(bit) for bit in format(c.SOF_BITS, "026b")]
    assert bits[26:] == pls_codeword(modcod, frame_type)


def test_header_decodes_by_correlation():
    candidates = {(m, t): pls_codeword(m, t) for m in range(32) for t in range(4)}
    for modcod, frame_type in [(1, 3), (13, 3), (27, 3), (28, 3), (5, 1), (5, 2), (0, 3)]:
        frame = tx.build_frame(9 if modcod in (0, 28) else modcod, seed=3,
                               pls_modcod=modcod, pls_type=frame_type)
        bits = derotate_header(frame["symbols"])
        scores = {key: sum(1 - 2 * (a ^ b) for a, b in zip(bits[26:], code))
                  for key, code in candidates.items()}
        assert max(scores, key=scores.get) == (modcod, frame_type)
        assert sorted(scores.values())[-2] <= 0


def test_header_override_keeps_payload():
    plain = tx.build_frame(20, seed=4)
    override = tx.build_frame(20, seed=4, pls_modcod=29, pls_type=1)
    assert override["symbols"][c.HEADER_SYMBOLS:] == plain["symbols"][c.HEADER_SYMBOLS:]
    assert override["symbols"][:c.SOF_SYMBOLS] == plain["symbols"][:c.SOF_SYMBOLS]
    assert override["symbols"][c.SOF_SYMBOLS:c.HEADER_SYMBOLS] != \
        plain["symbols"][c.SOF_SYMBOLS:c.HEADER_SYMBOLS]
    assert (override["pls_modcod"], override["type"]) == (29, 1)


def test_no_short_code_payload_rejected():
    for modcod in c.NO_SHORT_CODE + c.RESERVED + (0,):
        with pytest.raises(ValueError):
            tx.build_frame(modcod, seed=1)


# constellations

@pytest.mark.parametrize("modcod", c.VALID_MODCODS)
def test_constellation_energy(modcod):
    points = tx.constellation(modcod)
    bits = c.BITS_PER_SYMBOL[c.modulation(modcod)]
    assert sorted(points) == list(range(1 << bits))
    energy = sum(abs(point) ** 2 for point in points.values()) / len(points)
    assert energy == pytest.approx(1.0, abs=1e-12)
    radii = sorted({round(abs(point), 9) for point in points.values()})
    if c.modulation(modcod) == c.APSK16:
        assert radii[1] / radii[0] == pytest.approx(c.APSK16_GAMMA[c.rate(modcod)])
    if c.modulation(modcod) == c.APSK32:
        gamma1, gamma2 = c.APSK32_GAMMA[c.rate(modcod)]
        assert radii[1] / radii[0] == pytest.approx(gamma1)
        assert radii[2] / radii[0] == pytest.approx(gamma2)


def test_constellation_labels():
    assert tx.constellation(4)[0b00] == pytest.approx(cmath.rect(1, math.pi / 4))
    assert tx.constellation(4)[0b11] == pytest.approx(cmath.rect(1, 5 * math.pi / 4))
    assert tx.constellation(13)[0b001] == pytest.approx(1.0)
    assert tx.constellation(13)[0b111] == pytest.approx(-1j)
    outer = tx.constellation(19)[0b0100]
    assert cmath.phase(outer) == pytest.approx(math.pi / 12)
    ring3 = tx.constellation(25)[0b11000]
    assert cmath.phase(ring3) == pytest.approx(0.0)


# interleaver

@pytest.mark.parametrize("modcod", INTERLEAVER_MODCODS)
def test_interleaver_matrix(modcod):
    bits = c.BITS_PER_SYMBOL[c.modulation(modcod)]
    codeword = numpy.random.default_rng(modcod).integers(0, 2, c.FRAME_BITS)
    labels = tx.interleave([int(bit) for bit in codeword], modcod)
    if c.modulation(modcod) == c.QPSK:
        matrix = codeword.reshape(-1, bits)
    else:
        matrix = codeword.reshape(bits, -1).T
        if modcod == 12:
            matrix = matrix[:, ::-1]
    expected = [int("".join(str(bit) for bit in row), 2) for row in matrix]
    assert labels == expected


@pytest.mark.parametrize("modcod", INTERLEAVER_MODCODS)
def test_interleaver_inverse(modcod):
    bits = c.BITS_PER_SYMBOL[c.modulation(modcod)]
    index = tx.interleaver_index(modcod)
    assert sorted(n for row in index for n in row) == list(range(c.FRAME_BITS))

    # recover every codeword bit by searching for the label bit that carries it
    codeword = [int(bit) for bit in numpy.random.default_rng(7).integers(0, 2, c.FRAME_BITS)]
    labels = tx.interleave(codeword, modcod)
    recovered = [None] * c.FRAME_BITS
    for row, label in enumerate(labels):
        for b in range(bits):
            recovered[index[row][b]] = (label >> (bits - 1 - b)) & 1
    assert recovered == codeword


# bch

def test_bch_generator():
    generator = tx.bch_generator()
    assert generator.bit_length() - 1 == 168
    remainder = generator
    while remainder.bit_length() > c.BCH_PRIMITIVE.bit_length() - 1:
        remainder ^= c.BCH_PRIMITIVE << (remainder.bit_length() - c.BCH_PRIMITIVE.bit_length())
    assert remainder == 0


@pytest.mark.parametrize("modcod", [1, 27])
def test_bch_codeword_roots(modcod):
    frame = tx.build_frame(modcod, seed=5)
    k_bch, n_bch = c.bch_sizes(modcod)
    assert len(frame["info"]) == k_bch
    assert frame["bch"][:k_bch] == frame["info"]
    assert frame["ldpc"][:n_bch] == frame["bch"]
    codeword = tx.bch_encode(frame["info"], modcod)
    assert codeword == frame["bch"]

    exp, log = tx._gf_tables()
    for power in range(1, 2 * c.BCH_T + 1):
        value = 0
        root = exp[power]
        for bit in codeword:
            value = tx._gf_mul(value, root) ^ bit
        assert value == 0, f"codeword not zero at alpha^{power}"


def test_frame_is_deterministic():
    first = tx.build_frame(22, seed=11)
    assert tx.build_frame(22, seed=11)["ldpc"] == first["ldpc"]
    assert tx.build_frame(22, seed=12)["ldpc"] != first["ldpc"]
    given = tx.build_frame(22, seed=11, info_bits=[1] * len(first["info"]))
    assert given["info"] == [1] * len(first["info"])


# channel

def test_channel_rotation_and_quantisation():
    symbols = [1.0, 1j, complex(1, 1) / math.sqrt(2.0), 4.0, -8.0 - 8.0j]
    received = channel.impair(symbols, seed=1, phase_rad=math.pi / 2, amplitude=100.0)
    assert received == [(0, 100), (-100, 0), (-71, 71), (0, 400), (511, -512)]

    turning = channel.impair([1.0] * 5, seed=1, freq_cycles_per_symbol=0.25, amplitude=200.0)
    assert turning == [(200, 0), (0, 200), (-200, 0), (0, -200), (200, 0)]


def test_channel_noise_level():
    symbols = tx.build_frame(4, seed=6)["symbols"]
    clean = numpy.array(channel.impair(symbols, seed=1, amplitude=160.0))
    noisy = numpy.array(channel.impair(symbols, seed=1, amplitude=160.0, snr_db=10.0))
    error = noisy - clean
    measured = numpy.mean(numpy.sum(error.astype(float) ** 2, axis=1))
    assert measured == pytest.approx(160.0 ** 2 / 10.0, rel=0.05)
    assert noisy.tolist() == numpy.array(
        channel.impair(symbols, seed=1, amplitude=160.0, snr_db=10.0)).tolist()
