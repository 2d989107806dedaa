#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import fe_hdr_vectors as one  # noqa: E402
from frx_model import frontend as fe  # noqa: E402


def turned_header(rng):
    """Header symbols of a random codeword through a phase and noise, with a phasor near that phase."""
    bits = [rng.randrange(2) for _ in range(7)]
    code = []
    for i in range(32):
        bit = bits[5]
        for row in range(5):
            bit ^= bits[row] & ((fe.c.PLS_ROWS[row] >> (31 - i)) & 1)
        code += [bit, bit ^ bits[6]]
    phase = rng.uniform(-math.pi, math.pi)
    amplitude = rng.uniform(20.0, 360.0)
    symbols = []
    for n, bit in enumerate(code):
        base = (1 + 1j) if n % 2 == 0 else (-1 + 1j)
        sign = (1 - 2 * bit) * (1 - 2 * fe.scramble_bit(n))
        value = sign * base / math.sqrt(2) * amplitude * cmath.exp(1j * phase)
        value += complex(rng.gauss(0, amplitude / 3), rng.gauss(0, amplitude / 3))
        symbols.append((max(-512, min(511, round(value.real))), max(-512, min(511, round(value.imag)))))
    reach = rng.choice((15, 8, 3))
    phasor = (max(-16, min(15, round(reach * math.cos(phase)))), max(-16, min(15, round(reach * math.sin(phase)))))
    return symbols, phasor, rng.randrange(7), rng.randrange(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fe_x2/hdr")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--headers", type=int, default=2000)
    parser.add_argument("--turned", type=int, default=1000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # the one-lane bench's headers at phasor (1, 0) and no shift, then turned ones
    headers = []
    for number in range(args.headers):
        soft = one.header(rng, number % 4)
        headers.append(([one.symbol_for(n, value) for n, value in enumerate(soft)], (1, 0), 0, 0))
    headers += [turned_header(rng) for _ in range(args.turned)]

    # one line per pair: {phasor re, phasor im, soft shift, index, lane 1 i q, lane 0 i q}
    pairs = []
    expected = []
    for symbols, phasor, shift, high in headers:
        soft = fe.soft_values(symbols, phasor, shift, high)
        modcod, frame_type = fe.decode_pls(soft)
        cause = fe.reject_cause(modcod, frame_type)
        expected.append((int(cause is None) << 10) | (modcod << 5) | (0 if cause is None else 1 << cause))
        setting = ((phasor[0] & 0x1F) << 55) | ((phasor[1] & 0x1F) << 50) | ((shift + 6 + high) << 46)
        for n in range(0, 64, 2):
            word = setting | (n << 40)
            for lane in range(2):
                i, q = symbols[n + lane]
                word |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (20 * lane)
            pairs.append(word)

    with open(os.path.join(args.out, "hdr_sym.hex"), "w") as handle:
        handle.writelines(f"{v:015x}\n" for v in pairs)
    with open(os.path.join(args.out, "hdr_dec.hex"), "w") as handle:
        handle.writelines(f"{v:03x}\n" for v in expected)
    with open(os.path.join(args.out, "hdr_len.hex"), "w") as handle:
        handle.write(f"{len(headers):08x}\n")
    accepted = sum(v >> 10 for v in expected[args.headers:])
    print(f"{len(headers)} headers, {args.turned} of them turned ({accepted} of those accepted)")


if __name__ == "__main__":
    main()
