# BCH decoder of the short FECFRAME, ETSI EN 302 307-1 clause 5.3.1, t = 12 over GF(2^14).
# decode() follows the hardware step by step: odd syndromes of the codeword padded at its
# low end to whole 16-bit beats, the binary inversionless Berlekamp-Massey algorithm with
# 13-coefficient registers, the locator scaled to the first transmitted position, and the
# search over the N transmitted positions.

import functools

from . import constants as c

FIELD_BITS = c.BCH_M
FIELD_SIZE = 1 << FIELD_BITS
FIELD_ORDER = FIELD_SIZE - 1
PARITY_BITS = FIELD_BITS * c.BCH_T
COEFFICIENTS = c.BCH_T + 1
BEAT_BITS = 16


def _tables():
    exp = [0] * (2 * FIELD_ORDER)
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= c.BCH_PRIMITIVE
    for power in range(FIELD_ORDER, 2 * FIELD_ORDER):
        exp[power] = exp[power - FIELD_ORDER]
    return exp, log


EXP, LOG = _tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha_power(power):
    return EXP[power % FIELD_ORDER]


# generator polynomial

def _clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def minimal_polynomial(power):
    coset = []
    member = power % FIELD_ORDER
    while member not in coset:
        coset.append(member)
        member = (member * 2) % FIELD_ORDER

    # coefficients over GF(2^14), lowest degree first
    polynomial = [1]
    for member in coset:
        root = alpha_power(member)
        shifted = [0] + polynomial
        scaled = [gf_mul(root, coefficient) for coefficient in polynomial] + [0]
        polynomial = [x ^ y for x, y in zip(shifted, scaled)]
    assert all(coefficient in (0, 1) for coefficient in polynomial)
    return sum(bit << degree for degree, bit in enumerate(polynomial))


@functools.lru_cache(maxsize=None)
def generator_polynomial():
    generator = 1
    seen = set()
    for power in range(1, 2 * c.BCH_T):
        polynomial = minimal_polynomial(power)
        if polynomial not in seen:
            seen.add(polynomial)
            generator = _clmul(generator, polynomial)
    assert generator.bit_length() - 1 == PARITY_BITS
    return generator


# code sizes

def sizes(modcod):
    if modcod not in c.VALID_MODCODS:
        raise ValueError(f"modcod {modcod} has no short BCH code")
    return c.bch_sizes(modcod)


def padded_length(n_bch):
    return BEAT_BITS * -(-n_bch // BEAT_BITS)


# encoder

def encode(info_bits, modcod):
    k_bch, n_bch = sizes(modcod)
    if len(info_bits) != k_bch:
        raise ValueError(f"modcod {modcod} takes {k_bch} info bits, got {len(info_bits)}")
    generator = generator_polynomial()
    mask = (1 << PARITY_BITS) - 1
    low = generator & mask
    register = 0
    for bit in info_bits:
        feedback = ((register >> (PARITY_BITS - 1)) & 1) ^ (bit & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= low
    parity = [(register >> shift) & 1 for shift in range(PARITY_BITS - 1, -1, -1)]
    return [bit & 1 for bit in info_bits] + parity


# decoder

def odd_syndromes(bits):
    # position p is the coefficient of x^(N'-1-p), N' the length padded to whole beats
    padded = list(bits) + [0] * (padded_length(len(bits)) - len(bits))
    syndromes = []
    for index in range(1, 2 * c.BCH_T, 2):
        step = alpha_power(index)
        value = 0
        for bit in padded:
            value = gf_mul(value, step) ^ bit
        syndromes.append(value)
    return syndromes


def syndrome(odd, index):
    # even syndromes by squaring: S(2j) = S(j)^2
    squarings = 0
    while index % 2 == 0:
        index //= 2
        squarings += 1
    value = odd[(index - 1) // 2]
    for _ in range(squarings):
        value = gf_mul(value, value)
    return value


def berlekamp_massey(odd):
    locator = [1] + [0] * (COEFFICIENTS - 1)
    shifted = [1] + [0] * (COEFFICIENTS - 1)
    gamma = 1
    length = 0
    for step in range(c.BCH_T):
        discrepancy = 0
        for i in range(COEFFICIENTS):
            index = 2 * step + 1 - i
            if index >= 1:
                discrepancy ^= gf_mul(locator[i], syndrome(odd, index))

        update = discrepancy != 0 and length <= step
        new_locator = [gf_mul(gamma, locator[i]) ^ (gf_mul(discrepancy, shifted[i - 1]) if i else 0)
                       for i in range(COEFFICIENTS)]
        if update:
            shifted = [0] + locator[:-1]
            gamma = discrepancy
            length = 2 * step + 1 - length
        else:
            shifted = [0, 0] + shifted[:-2]
        locator = new_locator
    return locator, length


def start_constant(n_bch):
    # alpha^-(N'-1), the locator argument at the first transmitted position
    return alpha_power(-(padded_length(n_bch) - 1))


def scaled_locator(locator, n_bch):
    beta = start_constant(n_bch)
    scaled = []
    power = 1
    for coefficient in locator:
        scaled.append(gf_mul(coefficient, power))
        power = gf_mul(power, beta)
    return scaled


def degree(locator):
    for index in range(len(locator) - 1, -1, -1):
        if locator[index]:
            return index
    return 0


def search(scaled, n_bch):
    # position p evaluates sum of scaled[k] * alpha^(k p)
    logs = [LOG[value] if value else None for value in scaled]
    roots = []
    for position in range(n_bch):
        total = 0
        for k, log in enumerate(logs):
            if log is not None:
                total ^= EXP[(log + k * position) % FIELD_ORDER]
        if total == 0:
            roots.append(position)
    return roots


def decode(bits, modcod):
    k_bch, n_bch = sizes(modcod)
    if len(bits) != n_bch:
        raise ValueError(f"modcod {modcod} takes {n_bch} bits, got {len(bits)}")
    bits = [bit & 1 for bit in bits]
    locator, length = berlekamp_massey(odd_syndromes(bits))
    roots = search(scaled_locator(locator, n_bch), n_bch)
    passed = length <= c.BCH_T and degree(locator) == length and len(roots) == length

    corrected = list(bits)
    for position in roots:
        corrected[position] ^= 1
    return {"info": corrected[:k_bch], "pass": passed, "corrected": len(roots) if passed else 0}


# beats

def _beats(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        beats.append(sum((bit & 1) << k for k, bit in enumerate(bits[start:start + BEAT_BITS])))
    return beats


def hard_beats(bits):
    return _beats(bits)


def dfr_beats(info_bits):
    return _beats(info_bits)


# a stream of returns as the decoder sees it

DFR_EOF = 1 << 21


def run_returns(returns):
    """Beats in: dicts with sof, eof, modcod, data. Out: expected deframer beats (dicts with
    sof, eof, pass, modcod, data) and event counts. A frame is dropped when its MODCOD has no
    short code or its beat count disagrees with it; beats outside a frame are dropped."""
    output = []
    events = {"pass": 0, "fail": 0, "len_error": 0, "dropped": 0, "corrected": 0}
    state = "idle"
    frame = None

    def finish(frame):
        k_bch, n_bch = sizes(frame["modcod"])
        bits = []
        for beat in frame["beats"]:
            bits.extend((beat >> k) & 1 for k in range(BEAT_BITS))
        result = decode(bits[:n_bch], frame["modcod"])
        beats = dfr_beats(result["info"])
        for index, data in enumerate(beats):
            last = index == len(beats) - 1
            output.append({"sof": int(index == 0), "eof": int(last),
                           "pass": int(last and result["pass"]), "modcod": frame["modcod"],
                           "data": data})
        if result["pass"]:
            events["pass"] += 1
            events["corrected"] += result["corrected"]
        else:
            events["fail"] += 1

    for beat in returns:
        if beat["sof"]:
            if state == "frame":
                events["len_error"] += 1
                events["fail"] += 1
            modcod = beat["modcod"]
            if modcod not in c.VALID_MODCODS:
                events["fail"] += 1
                state = "discard"
            else:
                n_bch = sizes(modcod)[1]
                frame = {"modcod": modcod, "beats": [], "length": -(-n_bch // BEAT_BITS)}
                state = "frame"
        elif state == "idle" and not beat["eof"]:
            state = "orphan"
        elif state == "idle":
            events["dropped"] += 1
            continue

        if state == "frame":
            frame["beats"].append(beat["data"])
            last = len(frame["beats"]) == frame["length"]
            if beat["eof"] and last:
                finish(frame)
                state = "idle"
            elif beat["eof"] or last:
                events["len_error"] += 1
                events["fail"] += 1
                state = "idle" if beat["eof"] else "discard"
        elif state == "discard" and beat["eof"]:
            state = "idle"
        elif state == "orphan" and beat["eof"]:
            events["dropped"] += 1
            state = "idle"
    return output, events
