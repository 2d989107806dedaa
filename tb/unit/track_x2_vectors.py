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

# the symbol input presents a pair to the tracking stage eight cycles after its reference outputs
TRACK_STAGE = 8

# (modulation, symbols or None for the whole frame, taken, FREQUENCY seed or None)
FRAMES = [
    (3, None, True, None),
    (2, None, True, round(-3.1e-5 * 2 ** 24)),
    (0, 1700, True, None),
    (1, None, False, None),
    (3, 60, True, round(4.0e-5 * 2 ** 24)),
    (1, None, True, None),
    (3, None, True, round(2.2e-5 * 2 ** 24)),
]


def reference(position, pilot):
    base = (1 + 1j) if pilot or position % 2 == 0 else (-1 + 1j)
    sign = 1 if pilot else 1 - 2 * fe.sof_bit(position)
    return sign * base / math.sqrt(2)


def layout(modulation, length):
    """Centres, loads (effect symbol: block) and reference blocks of one frame, as the model has them."""
    full = c.frame_symbols(modulation)
    length = length or full
    blocks = [(0, c.SOF_SYMBOLS, False)]
    for block in range((c.SLOTS[modulation] - 1) // c.SLOTS_PER_PILOT):
        start = c.HEADER_SYMBOLS + block * fe.GROUP_SYMBOLS + fe.GROUP_DATA
        if start + c.PILOT_SYMBOLS <= length:
            blocks.append((start, c.PILOT_SYMBOLS, True))
    centres = {fe.SOF_CENTER} | {start + c.PILOT_SYMBOLS // 2 for start, _, pilot in blocks if pilot}
    loads = {start + size - 1 + fe.REFERENCE_DELAY: (start, size, pilot) for start, size, pilot in blocks}
    return length, centres, {p: b for p, b in loads.items() if p < length}, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/track_x2")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tracker = fe.Tracker()
    lines = []
    expected_rot = {}
    expected_freq = {}
    estimates = []
    theta, freq = 0.7, -2.4e-5
    amplitude = 140.0
    for modulation, length, taken, seed in FRAMES:
        length, centres, loads, blocks = layout(modulation, length)
        symbols = []
        reference_of = {}
        for start, size, pilot in blocks:
            for k in range(size):
                reference_of[start + k] = (pilot, k)
        for position in range(length):
            if position in reference_of:
                pilot, k = reference_of[position]
                value = amplitude * reference(k, pilot) * cmath.exp(1j * theta)
            else:
                value = 120.0 * cmath.exp(2j * math.pi * rng.random())
            value += complex(rng.gauss(0, 12.0), rng.gauss(0, 12.0))
            symbols.append((max(-512, min(511, round(value.real))), max(-512, min(511, round(value.imag)))))
            theta += 2 * math.pi * freq
        results = {start: fe.estimate(symbols[start:start + size], pilot) for start, size, pilot in blocks}

        for position in range(0, length, 2):
            while rng.random() < 0.05:
                lines.append({"valid": False})
            line = {"valid": True, "taken": taken, "position": position, "iq": symbols[position:position + 2],
                    "seed": seed}
            if taken and position in reference_of:
                pilot, k = reference_of[position]
                start = position - k
                line.update(ref=True, first=k == 0, last=k + 2 == (c.PILOT_SYMBOLS if pilot else c.SOF_SYMBOLS),
                            pilot=pilot, odd=[0 if pilot else (k + lane) & 1 for lane in range(2)],
                            negative=[0 if pilot else fe.sof_bit(k + lane) for lane in range(2)])
                if line["last"]:
                    estimates.append((len(lines), results[start]))
            if taken:
                line["start"] = position == 0
                line["centre"] = [int(position + lane in centres) for lane in range(2)]
                if position + 1 in loads:
                    raise SystemExit("an estimate of the model takes effect on lane 1")
                line["load"] = position in loads

            # the model, symbol by symbol
            rotations = []
            for lane in range(2):
                symbol = position + lane
                if taken and symbol in loads:
                    tracker.load(results[loads[symbol][0]])
                rotations.append(fe.rotation(tracker.theta, tracker.gain))
                if taken and symbol in centres:
                    tracker.capture()
                tracker.step()
                if taken and symbol == 0 and seed is not None:
                    tracker.freq = fe.wrap(seed, fe.PHASE_BITS)
            line["rotations"] = rotations
            line["frequency"] = tracker.freq
            lines.append(line)
    lines += [{"valid": False}] * (TRACK_STAGE + 40)

    # inputs per cycle: {ref valid, first, last, pilot, odd[1:0], negative[1:0], iq[39:0],
    # trk valid, centre[1:0], load, start, seed load, seed[23:0]}
    inputs = []
    for cycle, line in enumerate(lines):
        word = 0
        if line.get("ref"):
            word |= (1 << 77) | (line["first"] << 76) | (line["last"] << 75) | (line["pilot"] << 74)
            word |= (line["odd"][1] << 73) | (line["odd"][0] << 72)
            word |= (line["negative"][1] << 71) | (line["negative"][0] << 70)
        if line["valid"]:
            for lane, (i, q) in enumerate(line["iq"]):
                word |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (30 + 20 * lane)
        stage = lines[cycle - TRACK_STAGE] if cycle >= TRACK_STAGE else {"valid": False}
        if stage["valid"]:
            word |= 1 << 29
            if stage["taken"]:
                word |= (stage["centre"][1] << 28) | (stage["centre"][0] << 27)
                word |= (stage["load"] << 26) | (stage["start"] << 25)
                if stage["seed"] is not None:
                    word |= (1 << 24) | (stage["seed"] & 0xFFFFFF)
            expected_freq[cycle] = stage["frequency"]
            expected_rot[cycle + 2] = stage["rotations"]
        inputs.append(word)

    # expected after each edge: {check rotation, phasor re, phasor im, shift, frequency, rotation[47:0]}
    outputs = []
    estimate = {"phasor": (0, 0), "shift": 0, "high": 0}
    frequency = 0
    pending = dict(estimates)
    for cycle in range(len(lines)):
        if cycle - 1 in pending:
            estimate = pending[cycle - 1]
        frequency = expected_freq.get(cycle, frequency)
        word = ((estimate["phasor"][0] & 0x1F) << 81) | ((estimate["phasor"][1] & 0x1F) << 76)
        word |= (estimate["shift"] + 6 + estimate["high"]) << 72
        word |= (frequency & 0xFFFFFF) << 48
        if cycle in expected_rot:
            word |= 1 << 86
            for lane, (zr, zi) in enumerate(expected_rot[cycle]):
                word |= (((zr & 0xFFF) << 12) | (zi & 0xFFF)) << (24 * lane)
        outputs.append(word)

    with open(os.path.join(args.out, "track_in.hex"), "w") as handle:
        handle.writelines(f"{v:020x}\n" for v in inputs)
    with open(os.path.join(args.out, "track_out.hex"), "w") as handle:
        handle.writelines(f"{v:022x}\n" for v in outputs)
    with open(os.path.join(args.out, "track_len.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    print(f"{len(lines)} cycles, {len(estimates)} blocks, {len(expected_rot)} pairs rotated, "
          f"final frequency word {tracker.freq}")


if __name__ == "__main__":
    main()
