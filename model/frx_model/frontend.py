import math

from . import constants as c
from . import scrambler

SOFT_MAX = 31
CORDIC_STEPS = 12
CORDIC_ATAN = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS))
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))

# 512 * 256 * N * sqrt(2) * cordic gain, for the 26 sof and the 36 pilot symbols
GAIN_NUMERATOR = {False: round(131072 * 26 * math.sqrt(2) * CORDIC_GAIN),
                  True: round(131072 * 36 * math.sqrt(2) * CORDIC_GAIN)}
GAIN_MAX = 2047

COS_TABLE = tuple(round(512 * math.cos(2 * math.pi * k / 512)) for k in range(129))

PHASE_BITS = 24
FREQ_SHIFT = 11
REFERENCE_DELAY = 65

GROUP_SYMBOLS = c.SLOTS_PER_PILOT * c.SLOT_SYMBOLS + c.PILOT_SYMBOLS
GROUP_DATA = c.SLOTS_PER_PILOT * c.SLOT_SYMBOLS
PILOT_CENTER = GROUP_DATA + c.PILOT_SYMBOLS // 2
SOF_CENTER = c.SOF_SYMBOLS // 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sof_bit(k):
    return (c.SOF_BITS >> (c.SOF_SYMBOLS - 1 - k)) & 1


def scramble_bit(n):
    return (c.PLS_SCRAMBLE >> (63 - n)) & 1


def reference_product(i, q, odd, negative):
    # y * conj(ref), ref = (1 + j) on even symbols and (-1 + j) on odd ones
    if odd:
        re, im = q - i, -i - q
    else:
        re, im = i + q, q - i
    return (-re, -im) if negative else (re, im)


def correlate(symbols, pilot):
    cr = ci = 0
    for k, (i, q) in enumerate(symbols):
        if pilot:
            re, im = reference_product(i, q, False, False)
        else:
            re, im = reference_product(i, q, k & 1, sof_bit(k))
        cr += re
        ci += im
    return cr, ci


def normalise(cr, ci):
    largest = max(abs(cr), abs(ci))
    shift = 0
    while (largest >> shift) > 1023:
        shift += 1
    return cr >> shift, ci >> shift, shift, int((largest >> shift) >= 724)


def cordic(xr, xi):
    x, y = 4 * xr, 4 * xi
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ATAN[step]
    return x, z & 0xFFFF


def gain(magnitude, shift, pilot):
    if shift == 0:
        return GAIN_MAX
    quotient = (8 * GAIN_NUMERATOR[pilot]) // magnitude
    return min(GAIN_MAX, (quotient + (1 << shift)) >> (shift + 1))


def estimate(symbols, pilot):
    cr, ci = correlate(symbols, pilot)
    nr, ni, shift, high = normalise(cr, ci)
    magnitude, phase = cordic(nr, ni)
    return {"phasor": (nr >> 6, ni >> 6), "shift": shift, "high": high,
            "phase": phase << (PHASE_BITS - 16), "gain": gain(magnitude, shift, pilot),
            "pilot": pilot}


def soft_values(symbols, phasor, shift, high):
    pr, pi = phasor
    soft = []
    for n, (i, q) in enumerate(symbols):
        if n & 1:
            qr, qi = -pr - pi, pr - pi
        else:
            qr, qi = pr - pi, pr + pi
        if scramble_bit(n):
            qr, qi = -qr, -qi
        value = (i * qr + q * qi) >> (shift + 6 + high)
        soft.append(max(-SOFT_MAX, min(SOFT_MAX, value)))
    return soft


def pls_metrics(soft):
    # walsh sums over the first and second halves of the 32 pairs, per b7 hypothesis
    halves = {}
    for b7 in (0, 1):
        pairs = [soft[2 * i] + (-soft[2 * i + 1] if b7 else soft[2 * i + 1]) for i in range(32)]
        for half in (0, 1):
            halves[b7, half] = [sum(-v if bin(a & i).count("1") & 1 else v
                                    for i, v in enumerate(pairs[16 * half:16 * half + 16]))
                                for a in range(16)]
    return halves


def decode_pls(soft):
    halves = pls_metrics(soft)
    best = None
    for k in range(32):
        b7, low = k >> 4, k & 15
        first, second = halves[b7, 0][low], halves[b7, 1][low]
        metric = abs(first) + abs(second)
        if best is None or metric > best[0]:
            best = (metric, b7, low, int(first < 0), int(second < 0))
    _, b7, low, first_negative, second_negative = best
    index = low | ((first_negative ^ second_negative) << 4)
    b6 = first_negative
    modcod = 0
    for bit in range(5):
        modcod |= ((index >> bit) & 1) << (4 - bit)
    return modcod, (b6 << 1) | b7


def reject_cause(modcod, frame_type):
    if modcod == 0:
        return c.REJECT_DUMMY
    if modcod in c.NO_SHORT_CODE:
        return c.REJECT_NO_SHORT_CODE
    if modcod in c.RESERVED:
        return c.REJECT_RESERVED
    if not frame_type & 2:
        return c.REJECT_NORMAL_SIZE
    if not frame_type & 1:
        return c.REJECT_NO_PILOTS
    return None


def rotation(theta, gain_value):
    index = ((theta >> (PHASE_BITS - 10)) + 1) >> 1 & 511
    quadrant, k = index >> 7, index & 127
    near, far = COS_TABLE[k], COS_TABLE[128 - k]
    cosine, sine = ((near, far), (-far, near), (-near, -far), (far, -near))[quadrant]
    return (gain_value * cosine + 256) >> 9, (-gain_value * sine + 256) >> 9


def frame_layout(modcod):
    mod = c.modulation(modcod)
    return c.frame_symbols(mod), c.SLOTS[mod] * c.SLOT_SYMBOLS


class Tracker:
    def __init__(self):
        self.theta = 0
        self.freq = 0
        self.gain = 0
        self.captured = 0

    def capture(self):
        self.captured = (self.theta - (self.freq >> 1)) & ((1 << PHASE_BITS) - 1)

    def load(self, result):
        residual = wrap(result["phase"] - self.captured, PHASE_BITS)
        self.theta = (self.theta + residual) & ((1 << PHASE_BITS) - 1)
        if result["pilot"]:
            self.freq = wrap(self.freq + (residual >> FREQ_SHIFT), PHASE_BITS)
        self.gain = result["gain"]

    def step(self):
        self.theta = (self.theta + self.freq) & ((1 << PHASE_BITS) - 1)


def frequency_at(result, position):
    """F of a frame's result as it stands after the frame's symbol at position has passed."""
    value = result["frequency_before"]
    for change, word in result["frequency_changes"]:
        if change <= position:
            value = word
    return value


def run_frontend(frames_in, take=None, scramble=None, seeds=None):
    # scramble holds one root per frame, None meaning bypass; by default every frame has the reset root
    if scramble is None:
        scramble = [c.SCRAMBLE_ROOT_DEFAULT] * len(frames_in)
    if len(scramble) != len(frames_in):
        raise ValueError(f"{len(scramble)} scrambling roots for {len(frames_in)} frames")

    # seeds holds a FREQUENCY load requested before each frame, None for none; a request waits
    # for the next taken frame, and a later one replaces its value
    if seeds is None:
        seeds = [None] * len(frames_in)
    if len(seeds) != len(frames_in):
        raise ValueError(f"{len(seeds)} seeds for {len(frames_in)} frames")
    tracker = Tracker()
    pending = None
    results = []
    for number, received in enumerate(frames_in):
        symbols = scrambler.descramble_frame(received, scramble[number])
        length = len(symbols)
        taken = True if take is None else bool(take[number])
        if seeds[number] is not None:
            pending = wrap(seeds[number], PHASE_BITS)
        result = {"accepted": False, "reject_cause": None, "modcod": 0, "type": 0,
                  "data": [], "rot": [], "truncated": False, "taken": taken,
                  "seed": None, "frequency_before": tracker.freq, "frequency_changes": []}
        results.append(result)
        if not taken:
            for _ in range(length):
                tracker.step()
            result["frequency"] = tracker.freq
            continue

        # header symbol 0 still advances by the old word, every later symbol by the seed
        seed = pending
        pending = None
        result["seed"] = seed

        sof = estimate(symbols[:c.SOF_SYMBOLS], False) if length >= c.SOF_SYMBOLS else None
        if length < c.HEADER_SYMBOLS:
            result["truncated"] = True
        else:
            soft = soft_values(symbols[c.SOF_SYMBOLS:c.HEADER_SYMBOLS], sof["phasor"], sof["shift"],
                               sof["high"])
            modcod, frame_type = decode_pls(soft)
            cause = reject_cause(modcod, frame_type)
            result.update(modcod=modcod, type=frame_type, reject_cause=cause,
                          accepted=cause is None)

        full, data_count = frame_layout(result["modcod"]) if result["accepted"] else (0, 0)
        if result["accepted"] and length < full:
            result["truncated"] = True

        centers = {SOF_CENTER: None}
        loads = {}
        if sof is not None:
            loads[c.SOF_SYMBOLS - 1 + REFERENCE_DELAY] = sof
        if result["accepted"]:
            for block in range((c.SLOTS[c.modulation(result["modcod"])] - 1) // c.SLOTS_PER_PILOT):
                start = c.HEADER_SYMBOLS + block * GROUP_SYMBOLS + GROUP_DATA
                centers[start + c.PILOT_SYMBOLS // 2] = None
                if start + c.PILOT_SYMBOLS <= length:
                    loads[start + c.PILOT_SYMBOLS - 1 + REFERENCE_DELAY] = estimate(
                        symbols[start:start + c.PILOT_SYMBOLS], True)

        for position in range(length):
            if position in loads:
                tracker.load(loads[position])
                if loads[position]["pilot"]:
                    result["frequency_changes"].append((position, tracker.freq))
            if result["accepted"] and c.HEADER_SYMBOLS <= position < full:
                group_position = (position - c.HEADER_SYMBOLS) % GROUP_SYMBOLS
                if group_position < GROUP_DATA:
                    result["data"].append(symbols[position])
                    result["rot"].append(rotation(tracker.theta, tracker.gain))
            if position in centers:
                tracker.capture()
            tracker.step()
            if position == 0 and seed is not None:
                tracker.freq = seed
                result["frequency_changes"].append((0, seed))
        result["frequency"] = tracker.freq
    return results
