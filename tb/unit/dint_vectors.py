#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from frx_model import dint  # noqa: E402
from frx_model.constants import BITS_PER_SYMBOL, FRAME_BITS, modulation  # noqa: E402

# every modulation, 8PSK rate 3/5 twice, several frames back to back
FRAMES = [18, 12, 24, 4, 13, 20, 27, 12, 1, 22, 26, 18, 15, 24, 5, 19]

# two lanes end on 32APSK frames back to back, marked for the bench's 70% ready share
SHARE_FRAMES = [24, 25, 26, 27, 24, 26]
SHARE_MARK = 1 << 23

# the last frames meet bist with the last beats of a held frame waiting at the output, first
# beside a whole frame in the other set, then alone
HELD_MARK = 1 << 22
BIST_MARK = 1 << 21
TAIL_FRAMES = [(20, HELD_MARK), (5, BIST_MARK), (26, HELD_MARK | BIST_MARK)]

# before them, bist rises in the cycle where a frame is dropped because both sets still hold
# the two frames before it
DROP_MARK = 1 << 24
DROP_FRAMES = [(4, 0), (14, 0), (19, DROP_MARK)]


def random_rows(modcod, rng):
    m = BITS_PER_SYMBOL[modulation(modcod)]
    rows = []
    for _ in range(FRAME_BITS // m):
        rows.append([rng.randint(-15, 15) for _ in range(m)] + [0] * (5 - m))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build" / ("dint" if args.lanes == 1 else "dint_x2"))
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    frame_lines, row_lines, beat_lines = [], [], []
    frames = [(modcod, 0) for modcod in FRAMES]
    if args.lanes == 2:
        frames += [(modcod, SHARE_MARK) for modcod in SHARE_FRAMES]
    frames += DROP_FRAMES + TAIL_FRAMES
    for modcod, mark in frames:
        rows = random_rows(modcod, rng)
        m = BITS_PER_SYMBOL[modulation(modcod)]
        frame_lines.append(f"{mark | modcod << 16 | len(rows):06x}")
        row_lines += [f"{dint.pack(row):07x}" for row in rows]
        beats = dint.ldpc_beats(dint.deinterleave([row[:m] for row in rows], modcod))
        beat_lines += [f"{beat:030x}" for beat in beats]

    (out / "frames.hex").write_text("\n".join(frame_lines) + "\n")
    (out / "rows.hex").write_text("\n".join(row_lines) + "\n")
    (out / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    print(f"{len(frames)} frames, {len(row_lines)} rows, {len(beat_lines)} beats in {out}")


if __name__ == "__main__":
    main()
