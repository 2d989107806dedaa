#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from frx_model import channel, tx  # noqa: E402

HEADER_LAST = 89
LEAD_IN = 8
GAP = 5


def read_frames(path):
    frames = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        modcod, seed = int(words[0]), int(words[1])
        phase, snr = float(words[2]), float(words[3])
        header = int(words[4]) if len(words) > 4 else None
        frames.append((modcod, seed, phase, snr, header))
    return frames


def sample(value):
    return value & 0x3FF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frames")
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, default=1)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lanes = arguments.lanes
    bits = 20 * lanes

    # symbol 2k on lane 0 and 2k + 1 on lane 1 at two lanes
    cycles = [0] * LEAD_IN
    expected = []
    for modcod, seed, phase, snr, header in read_frames(arguments.frames):
        frame = tx.build_frame(modcod, seed, pls_modcod=header)
        symbols = channel.impair(frame["symbols"], seed, phase_rad=phase, snr_db=snr)
        if len(symbols) % lanes:
            raise SystemExit(f"frame modcod {modcod}: {len(symbols)} symbols do not fill {lanes} lanes")
        start = len(cycles)
        for index in range(0, len(symbols), lanes):
            word = 0
            for lane, (i, q) in enumerate(symbols[index:index + lanes]):
                word |= (sample(i) << 10 | sample(q)) << (20 * lane)
            cycles.append(1 << (bits + 1) | (index == 0) << bits | word)
        last = start + HEADER_LAST // lanes
        expected.append(modcod << 24 | last)
        cycles += [0] * GAP
        print(f"frame modcod {modcod} (header {header if header is not None else modcod}): "
              f"{len(symbols)} symbols, header symbol {HEADER_LAST} at cycle {last}")
    cycles += [0] * 64

    digits = (bits + 5) // 4
    (out / "sym.hex").write_text("".join(f"{value:0{digits}x}\n" for value in cycles))
    (out / "frames.hex").write_text("".join(f"{value:08x}\n" for value in expected))
    (out / "sizes.svh").write_text(f"localparam int CYCLES = {len(cycles)};\n"
                                    f"localparam int FRAMES = {len(expected)};\n")


if __name__ == "__main__":
    main()
