#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from frx_model import frontend as fe  # noqa: E402


def symbol_for(n, soft):
    # phasor (1, 0) and no shift make the soft value -i + q on odd symbols and i + q on even ones
    value = -soft if fe.scramble_bit(n) else soft
    return (-value if n & 1 else value), 0


def header(rng, kind):
    if kind == 0:
        return [rng.randint(-31, 31) for _ in range(64)]
    if kind == 1:
        return [rng.choice((-1, 0, 0, 1)) for _ in range(64)]
    if kind == 2:
        return [0] * 64
    # a codeword with a few flipped or erased symbols, so that metrics tie
    bits = [rng.randrange(2) for _ in range(7)]
    code = []
    for i in range(32):
        bit = bits[5]
        for row in range(5):
            bit ^= bits[row] & ((fe.c.PLS_ROWS[row] >> (31 - i)) & 1)
        code += [bit, bit ^ bits[6]]
    soft = [(1 - 2 * b) * 3 for b in code]
    for _ in range(rng.randrange(20)):
        soft[rng.randrange(64)] = rng.choice((-3, 0, 3))
    return soft


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fe/hdr")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--headers", type=int, default=2000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    symbols = []
    expected = []
    ties = 0
    for number in range(args.headers):
        soft = header(rng, number % 4)
        halves = fe.pls_metrics(soft)
        metrics = [abs(halves[k >> 4, 0][k & 15]) + abs(halves[k >> 4, 1][k & 15]) for k in range(32)]
        ties += metrics.count(max(metrics)) > 1
        modcod, frame_type = fe.decode_pls(soft)
        cause = fe.reject_cause(modcod, frame_type)
        expected.append((int(cause is None) << 10) | (modcod << 5) | (0 if cause is None else 1 << cause))
        for n, value in enumerate(soft):
            i, q = symbol_for(n, value)
            symbols.append((n << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF))

    with open(os.path.join(args.out, "hdr_sym.hex"), "w") as handle:
        handle.writelines(f"{v:07x}\n" for v in symbols)
    with open(os.path.join(args.out, "hdr_dec.hex"), "w") as handle:
        handle.writelines(f"{v:03x}\n" for v in expected)
    with open(os.path.join(args.out, "hdr_len.hex"), "w") as handle:
        handle.write(f"{args.headers:08x}\n")
    print(f"{args.headers} headers, {ties} with tied metrics")


if __name__ == "__main__":
    main()
