import functools

from .channel import SAMPLE_MAX, SAMPLE_MIN
from .constants import HEADER_SYMBOLS

# physical layer scrambling, ETSI EN 302 307-1 clause 5.5.4

REGISTER_BITS = 18
PERIOD = (1 << REGISTER_BITS) - 1
OFFSET = 131072
Y_START = (1 << REGISTER_BITS) - 1

# feedback polynomials as bit masks: x(i+18) = x(i+7) + x(i), y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)
X_POLYNOMIAL = (1 << 18) | (1 << 7) | 1
Y_POLYNOMIAL = (1 << 18) | (1 << 10) | (1 << 7) | (1 << 5) | 1


def _reduce(value, polynomial):
    degree = polynomial.bit_length() - 1
    while value.bit_length() > degree:
        value ^= polynomial << (value.bit_length() - 1 - degree)
    return value


def _multiply(a, b, polynomial):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return _reduce(product, polynomial)


def power_of_t(exponent, polynomial):
    """t^exponent mod polynomial over GF(2), bit k being the coefficient of t^k."""
    result, square = 1, 2
    while exponent:
        if exponent & 1:
            result = _multiply(result, square, polynomial)
        square = _multiply(square, square, polynomial)
        exponent >>= 1
    return result


# A sequence with characteristic polynomial p has s(i+n) = sum of s(i+k) over the terms t^k of
# t^n mod p, so these masks select the register bits that give z(i+131072).
X_TAPS = power_of_t(OFFSET, X_POLYNOMIAL)
Y_TAPS = power_of_t(OFFSET, Y_POLYNOMIAL)


def taps():
    """Register bits k of x and of y whose sum gives z(i+131072)."""
    return tuple(tuple(k for k in range(REGISTER_BITS) if mask >> k & 1) for mask in (X_TAPS, Y_TAPS))


def _parity(value):
    return bin(value).count("1") & 1


def _step(register, polynomial):
    feedback = _parity(register & polynomial & ((1 << REGISTER_BITS) - 1))
    return (register >> 1) | (feedback << (REGISTER_BITS - 1))


def step_x(register):
    return _step(register, X_POLYNOMIAL)


def step_y(register):
    return _step(register, Y_POLYNOMIAL)


def root_from_code(n):
    """Start state of the x register for Gold code n: x after n steps from x(0) = 1."""
    if not 0 <= n < PERIOD:
        raise ValueError(f"gold code {n} out of range")

    # x(m) is the t^0 coefficient of t^m mod p, because x(0..17) starts as a unit vector
    power = power_of_t(n, X_POLYNOMIAL)
    root = 0
    for k in range(REGISTER_BITS):
        root |= (power & 1) << k
        power = _reduce(power << 1, X_POLYNOMIAL)
    return root


@functools.lru_cache(maxsize=64)
def _sequence(root, length):
    x, y = root, Y_START
    values = []
    for _ in range(length):
        low = (x ^ y) & 1
        high = _parity(x & X_TAPS) ^ _parity(y & Y_TAPS)
        values.append(2 * high + low)
        x, y = step_x(x), step_y(y)
    return tuple(values)


def sequence(root, length):
    """R(i) = 2 z(i+131072) + z(i) for the symbols i = 0..length-1 after the header."""
    if not 0 < root < (1 << REGISTER_BITS):
        raise ValueError(f"root {root:#x} is not a nonzero 18-bit state")
    return list(_sequence(root, length))


def _rotate(symbol, quarter_turns):
    re, im = symbol.real, symbol.imag
    return (complex(re, im), complex(-im, re), complex(-re, -im), complex(im, -re))[quarter_turns]


def scramble(symbols, root):
    """Transmitter: multiplies symbol i after the header by j^R(i)."""
    return [_rotate(complex(symbol), r) for symbol, r in zip(symbols, sequence(root, len(symbols)))]


def _negate(value):
    return min(SAMPLE_MAX, max(SAMPLE_MIN, -value))


def descramble(i, q, r):
    """Receiver: multiplies the sample by j^-R, with -(-512) saturated to 511."""
    if r == 0:
        return i, q
    if r == 1:
        return q, _negate(i)
    if r == 2:
        return _negate(i), _negate(q)
    return _negate(q), i


def descramble_frame(samples, root):
    """Descrambles the samples after the header of one received frame; root None bypasses."""
    if root is None or len(samples) <= HEADER_SYMBOLS:
        return list(samples)
    body = samples[HEADER_SYMBOLS:]
    rotations = sequence(root, len(body))
    return list(samples[:HEADER_SYMBOLS]) + [descramble(i, q, r) for (i, q), r in zip(body, rotations)]
