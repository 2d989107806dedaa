from .constants import (
    APSK16, APSK16_INNER, APSK16_OUTER, APSK32, APSK32_RING1, APSK32_RING2, APSK32_RING3,
    BITS_PER_SYMBOL, LLR_SHIFT_DEFAULT, PSK8, PSK8_LABELS, QPSK, QPSK_LABELS, modulation,
)

# direction constants 128 * (cos, sin) of first-quadrant angles, angles in units of pi/48
DIRECTION = {
    3: (126, 25),
    4: (124, 33),
    6: (118, 49),
    9: (106, 71),
    12: (91, 91),
    15: (71, 106),
    18: (49, 118),
    20: (33, 124),
    21: (25, 126),
}
DIRECTION_SHIFT = 7

# ring radii at 256 per unit average energy: (ring a, ring b, ring c)
RADIUS = {
    1: (256, 0, 0), 2: (256, 0, 0), 3: (256, 0, 0), 4: (256, 0, 0), 5: (256, 0, 0),
    6: (256, 0, 0), 7: (256, 0, 0), 8: (256, 0, 0), 9: (256, 0, 0), 10: (256, 0, 0),
    12: (0, 0, 256), 13: (0, 0, 256), 14: (0, 0, 256), 15: (0, 0, 256), 16: (0, 0, 256),
    18: (92, 291, 0), 19: (102, 290, 0), 20: (105, 289, 0), 21: (107, 289, 0),
    22: (111, 289, 0),
    24: (62, 176, 327), 25: (67, 181, 325), 26: (70, 184, 323), 27: (74, 188, 321),
}

# ring c is demapped in a frame turned by this many pi/48 units, so that no point lies on an axis
# and each label bit splits the turned plane along an axis or by the quadrant
RING_C_TURN = {PSK8: -6, APSK32: 3}

# (ring, labels, angle unit in pi/48) per modulation
RINGS = {
    QPSK: ((0, QPSK_LABELS, 12),),
    PSK8: ((2, PSK8_LABELS, 12),),
    APSK16: ((0, APSK16_INNER, 12), (1, APSK16_OUTER, 4)),
    APSK32: ((0, APSK32_RING1, 12), (1, APSK32_RING2, 4), (2, APSK32_RING3, 6)),
}

LLR_LIMIT = 15


def correct(i, q, zr, zi):
    def component(value):
        value = (value + 256) >> 9
        return max(-1023, min(1023, value))

    return component(i * zr - q * zi), component(i * zi + q * zr)


def turn(i, q, units):
    cos, sin = direction(units)
    return (cos * i - sin * q) >> DIRECTION_SHIFT, (sin * i + cos * q) >> DIRECTION_SHIFT


def direction(angle):
    # signed constants of an angle in pi/48 units, by reflection of the first-quadrant table
    angle %= 96
    quadrant, offset = divmod(angle, 24)
    if offset == 0:
        raise ValueError(f"no point on an axis: angle {angle}")
    if quadrant in (1, 3):
        offset = 24 - offset
    cos, sin = DIRECTION[offset]
    sign_cos = -1 if quadrant in (1, 2) else 1
    sign_sin = -1 if quadrant in (2, 3) else 1
    return sign_cos * cos, sign_sin * sin


def points(modcod):
    mod = modulation(modcod)
    radius = RADIUS[modcod]
    result = []
    for ring, labels, unit in RINGS[mod]:
        frame_turn = RING_C_TURN[mod] if ring == 2 else 0
        for label, index in labels.items():
            cos, sin = direction(index * unit + frame_turn)
            result.append((label, ring, radius[ring], cos, sin))
    return result


def metrics(i, q, zr, zi, modcod):
    mod = modulation(modcod)
    main = correct(i, q, zr, zi)
    frames = {0: main, 1: main}
    if mod in RING_C_TURN:
        frames[2] = turn(main[0], main[1], RING_C_TURN[mod])
    result = []
    for label, ring, radius, cos, sin in points(modcod):
        u, v = frames[ring]
        projection = (cos * u + sin * v) >> DIRECTION_SHIFT
        result.append((label, radius * (radius - 2 * projection)))
    return result


def shift_of(llr_shift, mod):
    if isinstance(llr_shift, dict):
        return llr_shift[mod]
    return (llr_shift >> (4 * mod)) & 0xF


def register_value(shifts):
    return sum(shifts[mod] << (4 * mod) for mod in shifts)


def differences(i, q, zr, zi, modcod):
    bits = BITS_PER_SYMBOL[modulation(modcod)]
    table = metrics(i, q, zr, zi, modcod)
    result = []
    for b in range(bits):
        mask = 1 << (bits - 1 - b)
        distance_one = min(m for label, m in table if label & mask)
        distance_zero = min(m for label, m in table if not label & mask)
        result.append(distance_one - distance_zero)
    return result


def demap(i, q, zr, zi, modcod, llr_shift=LLR_SHIFT_DEFAULT):
    shift = shift_of(llr_shift, modulation(modcod))
    return [max(-LLR_LIMIT, min(LLR_LIMIT, value >> shift))
            for value in differences(i, q, zr, zi, modcod)]
