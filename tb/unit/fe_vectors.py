#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from frx_model import constants as c  # noqa: E402
from frx_model import frontend as fe  # noqa: E402
from frx_model import scrambler  # noqa: E402


def header_bits(modcod, frame_type):
    b = [(modcod >> (4 - k)) & 1 for k in range(5)] + [(frame_type >> 1) & 1, frame_type & 1]
    code = []
    for i in range(32):
        bit = b[5]
        for row in range(5):
            bit ^= b[row] & ((c.PLS_ROWS[row] >> (31 - i)) & 1)
        code += [bit, bit ^ b[6]]
    pls = [code[n] ^ ((c.PLS_SCRAMBLE >> (63 - n)) & 1) for n in range(64)]
    return [(c.SOF_BITS >> (25 - k)) & 1 for k in range(26)] + pls


def frame(modcod, frame_type, rng, length=None, code=0):
    symbols = []
    for k, bit in enumerate(header_bits(modcod, frame_type)):
        base = (1 + 1j) if k % 2 == 0 else (-1 + 1j)
        symbols.append((1 - 2 * bit) * base / math.sqrt(2))
    full = fe.frame_layout(modcod)[0] if modcod in c.VALID_MODCODS else 400
    order = 2 ** c.BITS_PER_SYMBOL[c.modulation(modcod)] if modcod in c.MODCODS else 4
    for position in range(c.HEADER_SYMBOLS, full):
        if (position - c.HEADER_SYMBOLS) % fe.GROUP_SYMBOLS >= fe.GROUP_DATA:
            symbols.append((1 + 1j) / math.sqrt(2))
        else:
            symbols.append(cmath.exp(2j * math.pi * (rng.randrange(order) + 0.5) / order))
    if code is not None:
        root = scrambler.root_from_code(code)
        symbols[c.HEADER_SYMBOLS:] = scrambler.scramble(symbols[c.HEADER_SYMBOLS:], root)
    return symbols[:length] if length else symbols


def impair(symbols, rng, amplitude, phase, freq, snr_db):
    sigma = amplitude / math.sqrt(2) * 10 ** (-snr_db / 20)
    out = []
    for k, s in enumerate(symbols):
        y = amplitude * s * cmath.exp(1j * (phase + 2 * math.pi * freq * k))
        y += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        out.append((max(-512, min(511, round(y.real))), max(-512, min(511, round(y.imag)))))
    return out


# (modcod, type, length or None, rx enabled, Gold code or None for an unscrambled frame and bypass)
SCHEDULE = [
    (4, 3, None, True, 0),
    (13, 3, None, True, 1000),
    (28, 3, None, True, 0),
    (20, 3, None, True, None),
    (8, 3, 2100, True, 0),
    (25, 3, 60, True, 1000),
    (16, 3, None, False, 0),
    (6, 2, None, True, 0),
    (25, 3, None, True, 0),
]

# Back to back, with a negative frequency offset, so that the frequency word is negative at
# most block centres. A rejected and a truncated frame each come before a good one.
BACK_TO_BACK = [
    (1, 3, None, True, 0),
    (24, 3, None, True, 262142),
    (17, 3, 540, True, 0),
    (12, 3, None, True, 0),
    (24, 3, 1700, True, None),
    (12, 3, None, True, 0),
    (26, 3, 60, True, 0),
    (18, 3, None, True, 0),
]

# loud enough for the outer 32APSK ring to clip, so that descrambling negates -512
LOUD = [
    (26, 3, None, True, 1000),
    (4, 3, None, True, 0),
]


def scramble_setting(code):
    return (0, 1) if code is None else (scrambler.root_from_code(code), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fe")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    schedule = SCHEDULE + BACK_TO_BACK + LOUD
    clean = [frame(m, t, rng, n, code) for m, t, n, _, code in schedule]
    first = clean[:len(SCHEDULE)]
    second = clean[len(SCHEDULE):len(SCHEDULE) + len(BACK_TO_BACK)]
    third = clean[len(SCHEDULE) + len(BACK_TO_BACK):]
    stream = impair([s for f in first for s in f], rng, amplitude=170.0, phase=-2.2,
                    freq=1.8e-5, snr_db=18.0)
    stream += impair([s for f in second for s in f], rng, amplitude=150.0, phase=2.9,
                     freq=-1.2e-5, snr_db=12.0)
    stream += impair([s for f in third for s in f], rng, amplitude=470.0, phase=0.5,
                     freq=-1.2e-5, snr_db=20.0)
    frames, start = [], 0
    for f in clean:
        frames.append(stream[start:start + len(f)])
        start += len(f)

    # frequency word at every block centre, to see that both signs occur
    centre_frequencies = []
    capture = fe.Tracker.capture

    def recording_capture(tracker):
        centre_frequencies.append(tracker.freq)
        capture(tracker)

    fe.Tracker.capture = recording_capture
    roots = [None if code is None else scrambler.root_from_code(code) for *_, code in schedule]
    results = fe.run_frontend(frames, take=[e for _, _, _, e, _ in schedule], scramble=roots)
    fe.Tracker.capture = capture
    negative = sum(1 for f in centre_frequencies if f < 0)
    if negative == 0 or negative == len(centre_frequencies):
        raise SystemExit("the frequency word never changes sign at a block centre")

    # samples of accepted frames whose descrambling negates -512
    saturated = 0
    for symbols, root, result in zip(frames, roots, results):
        if result["accepted"] and root is not None:
            body = symbols[c.HEADER_SYMBOLS:]
            for (i, q), r in zip(body, scrambler.sequence(root, len(body))):
                saturated += (r in (1, 2) and i == -512) + (r in (2, 3) and q == -512)
    if saturated == 0:
        raise SystemExit("no accepted sample of -512 is negated by the descrambler")

    # one line per cycle: {bypass, root, marker, rx_enable, valid, sof, i, q}
    lines = []
    for number, (symbols, result) in enumerate(zip(frames, results)):
        enabled = schedule[number][3]
        gaps = 0.04 if number < len(SCHEDULE) else 0.0
        own = scramble_setting(schedule[number][4])
        following = scramble_setting(schedule[min(number + 1, len(schedule) - 1)][4])
        for position, (i, q) in enumerate(symbols):
            # The setting changes to the next frame's from symbol 91 on. Symbol 89 sits in the
            # input register while the source drives symbol 90, so the frame must keep its own.
            root, bypass = own if position <= c.HEADER_SYMBOLS else following
            setting = (bypass << 42) | (root << 24) | (int(enabled) << 22)

            # no gap between header symbols 89 and 90, so the latency figure is the front end's own
            while position != c.HEADER_SYMBOLS and rng.random() < gaps:
                lines.append(setting)
            marker = int(position == c.HEADER_SYMBOLS - 1 and result["accepted"])
            word = setting | (marker << 23) | (1 << 21) | (int(position == 0) << 20)
            lines.append(word | ((i & 0x3FF) << 10) | (q & 0x3FF))
    lines += [lines[-1] & ~((1 << 24) - 1) | (1 << 22)] * 40

    beats = []
    events = []
    for result in results:
        if not result["taken"]:
            continue
        if result["accepted"]:
            events.append(1 << (7 + c.modulation(result["modcod"])))
            total = fe.frame_layout(result["modcod"])[1]
            for k, ((i, q), (zr, zi)) in enumerate(zip(result["data"], result["rot"])):
                word = (int(k == 0) << 50) | (int(k == total - 1) << 49) | (result["modcod"] << 44)
                word |= ((i & 0x3FF) << 34) | ((q & 0x3FF) << 24) | ((zr & 0xFFF) << 12) | (zi & 0xFFF)
                beats.append(word)
        elif result["reject_cause"] is not None:
            events.append(1 << (2 + result["reject_cause"]))
        if result["truncated"]:
            events.append(1 << 1)

    with open(os.path.join(args.out, "fe_sym.hex"), "w") as handle:
        handle.writelines(f"{v:011x}\n" for v in lines)
    with open(os.path.join(args.out, "fe_out.hex"), "w") as handle:
        handle.writelines(f"{v:013x}\n" for v in beats)
    with open(os.path.join(args.out, "fe_events.hex"), "w") as handle:
        handle.writelines(f"{v:03x}\n" for v in events)
    with open(os.path.join(args.out, "fe_len.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n{len(beats):08x}\n{len(events):08x}\n")
    summary = ", ".join(
        f"{m}/{t}:{'acc' if r['accepted'] else 'rej' if r['reject_cause'] is not None else '-'}"
        f"{'/trunc' if r['truncated'] else ''}{'' if r['taken'] else '/off'}"
        f"/{'bypass' if code is None else f'gold {code}'}"
        for (m, t, *_, code), r in zip(schedule, results))
    print(f"{len(lines)} cycles, {len(beats)} data symbols, {len(events)} events, "
          f"{negative} of {len(centre_frequencies)} block centres with f < 0, "
          f"{saturated} negations of -512: {summary}")


if __name__ == "__main__":
    main()
