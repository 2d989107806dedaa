#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from frx_model import lane  # noqa: E402
from frx_model.constants import LLR_SHIFT_DEFAULT, VALID_MODCODS, modulation  # noqa: E402

DEFAULT_SHIFT = lane.register_value(LLR_SHIFT_DEFAULT)


def signed(value, bits):
    return value & ((1 << bits) - 1)


def vector(valid, sof, eof, modcod, i, q, zr, zi, shift):
    llr = 0
    if valid:
        for b, value in enumerate(lane.demap(i, q, zr, zi, modcod, shift)):
            llr |= signed(value, 5) << (5 * b)
    word = valid << 92 | sof << 91 | eof << 90 | modcod << 85
    word |= signed(i, 10) << 75 | signed(q, 10) << 65
    word |= signed(zr, 12) << 53 | signed(zi, 12) << 41
    word |= shift << 25 | llr
    return word


def noiseless(modcod):
    # every point of the constellation at unit gain and a quarter-turn of rotation
    mod = modulation(modcod)
    for ring, labels, unit in lane.RINGS[mod]:
        radius = lane.RADIUS[modcod][ring]
        for index in labels.values():
            angle = index * unit * math.pi / 48
            i = round(radius * math.cos(angle))
            q = round(radius * math.sin(angle))
            yield i, q, 512, 0
            yield -q, i, 0, -512


def corners(rng):
    # saturation of the corrected symbol and extremes of both operands
    edges = (-512, 511, 0, -1, 1)
    rot_edges = (-2048, 2047, 0, -2047, 512, -512)
    for i in edges:
        for q in edges:
            zr = rng.choice(rot_edges)
            zi = rng.choice(rot_edges)
            yield i, q, zr, zi


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "lane"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    words = []
    for modcod in VALID_MODCODS:
        symbols = list(noiseless(modcod)) + list(corners(rng))
        for _ in range(args.random // len(VALID_MODCODS)):
            gain = rng.choice((128, 256, 512, 1024, 2047))
            angle = rng.uniform(-math.pi, math.pi)
            zr = max(-2048, min(2047, round(gain * math.cos(angle))))
            zi = max(-2048, min(2047, round(gain * math.sin(angle))))
            if rng.random() < 0.2:
                zr = rng.randint(-2048, 2047)
                zi = rng.randint(-2048, 2047)
            symbols.append((rng.randint(-512, 511), rng.randint(-512, 511), zr, zi))
        for n, (i, q, zr, zi) in enumerate(symbols):
            if rng.random() < 0.05:
                words.append(vector(0, 0, 0, rng.randint(0, 31), rng.randint(-512, 511), 0, 0, 0, DEFAULT_SHIFT))
            if rng.random() < 0.5:
                shift = DEFAULT_SHIFT
            else:
                shift = rng.randint(0, 0xFFFF)
            sof = int(n == 0)
            eof = int(n == len(symbols) - 1)
            words.append(vector(1, sof, eof, modcod, i, q, zr, zi, shift))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "lane_vectors.hex").write_text("".join(f"{word:024x}\n" for word in words))
    (out / "lane_vectors.len").write_text(f"{len(words):x}\n")
    print(f"{len(words)} vectors in {out / 'lane_vectors.hex'}")


if __name__ == "__main__":
    main()
