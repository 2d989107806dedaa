import cmath
import functools
import math

import numpy

from . import constants as c
from . import scrambler


# bch code, ETSI EN 302 307-1 clause 5.3.1

@functools.lru_cache(maxsize=None)
def _gf_tables():
    size = 1 << c.BCH_M
    exp = [0] * (2 * size)
    log = [0] * size
    value = 1
    for power in range(size - 1):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & size:
            value ^= c.BCH_PRIMITIVE
    for power in range(size - 1, 2 * size):
        exp[power] = exp[power - (size - 1)]
    return exp, log


def _gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    exp, log = _gf_tables()
    return exp[log[a] + log[b]]


def _minimal_polynomial(power):
    order = (1 << c.BCH_M) - 1
    exp, _ = _gf_tables()
    coset = []
    member = power % order
    while member not in coset:
        coset.append(member)
        member = (member * 2) % order

    # product of (x + alpha^e), lowest coefficient first
    poly = [1]
    for member in coset:
        root = exp[member]
        shifted = [0] + poly
        for index, coefficient in enumerate(poly):
            shifted[index] ^= _gf_mul(coefficient, root)
        poly = shifted

    value = 0
    for index, coefficient in enumerate(poly):
        if coefficient not in (0, 1):
            raise ArithmeticError("minimal polynomial is not binary")
        value |= coefficient << index
    return value


def _clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


@functools.lru_cache(maxsize=None)
def bch_generator():
    generator = 1
    for power in range(1, 2 * c.BCH_T, 2):
        generator = _clmul(generator, _minimal_polynomial(power))
    return generator


def bch_parity(info_bits):
    generator = bch_generator()
    degree = generator.bit_length() - 1
    mask = (1 << degree) - 1
    low = generator & mask
    register = 0
    for bit in info_bits:
        feedback = ((register >> (degree - 1)) & 1) ^ (bit & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= low
    return [(register >> shift) & 1 for shift in range(degree - 1, -1, -1)]


def bch_encode(info_bits, modcod):
    k_bch, n_bch = c.bch_sizes(modcod)
    if len(info_bits) != k_bch:
        raise ValueError(f"modcod {modcod} takes {k_bch} info bits, got {len(info_bits)}")
    codeword = list(info_bits) + bch_parity(info_bits)
    assert len(codeword) == n_bch
    return codeword


def _encoder():
    try:
        from . import bch
    except ImportError:
        return bch_encode
    return bch.encode


# bit interleaver, clause 5.3.3

def interleaver_columns(modcod):
    mod = c.modulation(modcod)
    bits = c.BITS_PER_SYMBOL[mod]
    if mod == c.PSK8 and c.rate(modcod) == "3/5":
        return list(range(bits - 1, -1, -1))
    return list(range(bits))


def interleaver_index(modcod):
    """Codeword bit index carried by label bit b of data symbol r, as index[r][b]."""
    mod = c.modulation(modcod)
    bits = c.BITS_PER_SYMBOL[mod]
    rows = c.FRAME_BITS // bits
    if mod == c.QPSK:
        return [[bits * row + b for b in range(bits)] for row in range(rows)]
    columns = interleaver_columns(modcod)
    return [[columns[b] * rows + row for b in range(bits)] for row in range(rows)]


def interleave(codeword, modcod):
    bits = c.BITS_PER_SYMBOL[c.modulation(modcod)]
    labels = []
    for indices in interleaver_index(modcod):
        label = 0
        for index in indices:
            label = (label << 1) | codeword[index]
        labels.append(label)
    assert len(labels) * bits == len(codeword)
    return labels


# mapping, clause 5.4

def _ring(labels, radius, step):
    return {label: cmath.rect(radius, angle * step) for label, angle in labels.items()}


@functools.lru_cache(maxsize=None)
def constellation(modcod):
    """Unit average energy points by label, label bit 0 being the MSB."""
    mod = c.modulation(modcod)
    if mod == c.QPSK:
        return _ring(c.QPSK_LABELS, 1.0, math.pi / 4)
    if mod == c.PSK8:
        return _ring(c.PSK8_LABELS, 1.0, math.pi / 4)
    if mod == c.APSK16:
        gamma = c.APSK16_GAMMA[c.rate(modcod)]
        inner = math.sqrt(16.0 / (4.0 + 12.0 * gamma ** 2))
        points = _ring(c.APSK16_INNER, inner, math.pi / 4)
        points.update(_ring(c.APSK16_OUTER, gamma * inner, math.pi / 12))
        return points
    gamma1, gamma2 = c.APSK32_GAMMA[c.rate(modcod)]
    inner = math.sqrt(32.0 / (4.0 + 12.0 * gamma1 ** 2 + 16.0 * gamma2 ** 2))
    points = _ring(c.APSK32_RING1, inner, math.pi / 4)
    points.update(_ring(c.APSK32_RING2, gamma1 * inner, math.pi / 12))
    points.update(_ring(c.APSK32_RING3, gamma2 * inner, math.pi / 8))
    return points


# physical layer header, clause 5.5.2

def _bits_msb_first(value, width):
    return [(value >> shift) & 1 for shift in range(width - 1, -1, -1)]


def pls_bits(modcod, frame_type):
    """64 scrambled PLS code bits for MODCOD b1..b5 and TYPE b6 b7."""
    fields = _bits_msb_first(modcod, 5) + _bits_msb_first(frame_type, 2)
    word = 0
    for bit, row in zip(fields[:6], c.PLS_ROWS):
        if bit:
            word ^= row
    pilots = fields[6]
    code = []
    for bit in _bits_msb_first(word, 32):
        code += [bit, bit ^ pilots]
    scramble = _bits_msb_first(c.PLS_SCRAMBLE, 64)
    return [bit ^ mask for bit, mask in zip(code, scramble)]


def header_bits(modcod, frame_type):
    return _bits_msb_first(c.SOF_BITS, c.SOF_SYMBOLS) + pls_bits(modcod, frame_type)


def header_symbols(modcod, frame_type):
    scale = 1.0 / math.sqrt(2.0)
    symbols = []
    for index, bit in enumerate(header_bits(modcod, frame_type)):
        sign = 1 - 2 * bit
        if index % 2 == 0:
            symbols.append(complex(sign * scale, sign * scale))
        else:
            symbols.append(complex(-sign * scale, sign * scale))
    return symbols


# frame layout, clause 5.5.3

PILOT = complex(1.0, 1.0) / math.sqrt(2.0)


def frame_layout(mod):
    """Kind of every symbol of the frame: 'header', 'data' or 'pilot'."""
    slots = c.SLOTS[mod]
    layout = ["header"] * c.HEADER_SYMBOLS
    for slot in range(slots):
        if slot > 0 and slot % c.SLOTS_PER_PILOT == 0:
            layout += ["pilot"] * c.PILOT_SYMBOLS
        layout += ["data"] * c.SLOT_SYMBOLS
    return layout


def build_frame(modcod, seed, pls_modcod=None, pls_type=3, info_bits=None,
                root=c.SCRAMBLE_ROOT_DEFAULT):
    if modcod not in c.VALID_MODCODS:
        raise ValueError(f"modcod {modcod} has no short frame")
    generator = numpy.random.default_rng(seed)
    k_bch, n_bch = c.bch_sizes(modcod)

    if info_bits is None:
        info = [int(bit) for bit in generator.integers(0, 2, k_bch)]
    else:
        info = [int(bit) & 1 for bit in info_bits]
        if len(info) != k_bch:
            raise ValueError(f"modcod {modcod} takes {k_bch} info bits, got {len(info)}")
    codeword = [int(bit) for bit in _encoder()(info, modcod)]

    # stand-in for the ldpc parity, drawn after the info bits
    parity = [int(bit) for bit in generator.integers(0, 2, c.FRAME_BITS - n_bch)]
    ldpc = codeword + parity

    points = constellation(modcod)
    data = iter([points[label] for label in interleave(ldpc, modcod)])
    header_modcod = modcod if pls_modcod is None else pls_modcod
    if not 0 <= header_modcod < 32 or not 0 <= pls_type < 4:
        raise ValueError("pls fields out of range")
    header = iter(header_symbols(header_modcod, pls_type))
    symbols = []
    for kind in frame_layout(c.modulation(modcod)):
        if kind == "header":
            symbols.append(next(header))
        elif kind == "pilot":
            symbols.append(PILOT)
        else:
            symbols.append(next(data))

    # physical layer scrambling of data and pilots, clause 5.5.4
    if root is not None:
        symbols[c.HEADER_SYMBOLS:] = scrambler.scramble(symbols[c.HEADER_SYMBOLS:], root)

    return {"symbols": symbols, "info": info, "bch": codeword, "ldpc": ldpc,
            "modcod": modcod, "pls_modcod": header_modcod, "type": pls_type, "root": root}
