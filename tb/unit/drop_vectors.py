#!/usr/bin/env python3
import argparse
import math
import os

from fe_vectors import header_bits

# accepted 32APSK 8/9, dummy frame, normal FECFRAME
HEADERS = [(27, 3), (0, 3), (24, 1)]
AMPLITUDE = 170.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/drop")
    parser.add_argument("--lanes", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    for modcod, frame_type in HEADERS:
        for k, bit in enumerate(header_bits(modcod, frame_type)):
            sign = 1 - 2 * bit
            i = round(sign * (1 if k % 2 == 0 else -1) * AMPLITUDE / math.sqrt(2))
            q = round(sign * AMPLITUDE / math.sqrt(2))
            lines.append(((i & 0x3FF) << 10) | (q & 0x3FF))

    with open(os.path.join(args.out, "drop_headers.hex"), "w") as handle:
        handle.writelines(f"{v:05x}\n" for v in lines)
    print(f"{len(HEADERS)} headers of 90 symbols")


if __name__ == "__main__":
    main()
