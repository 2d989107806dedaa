#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import fe_vectors as one  # noqa: E402
from frx_model import constants as c  # noqa: E402
from frx_model import frontend as fe  # noqa: E402
from frx_model import scrambler  # noqa: E402


def tracking_events(frames, take, roots):
    """Run the model and note each load and centre capture by its symbol index in the stream."""
    index = 0
    loads = []
    centres = []
    step, load, capture = fe.Tracker.step, fe.Tracker.load, fe.Tracker.capture

    def counted_step(tracker):
        nonlocal index
        step(tracker)
        index += 1

    def noted_load(tracker, result):
        load(tracker, result)
        loads.append((index, tracker.freq))

    def noted_capture(tracker):
        capture(tracker)
        centres.append(index)

    fe.Tracker.step, fe.Tracker.load, fe.Tracker.capture = counted_step, noted_load, noted_capture
    try:
        results = fe.run_frontend(frames, take=take, scramble=roots)
    finally:
        fe.Tracker.step, fe.Tracker.load, fe.Tracker.capture = step, load, capture
    return results, loads, centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fe_x2")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # the one-lane bench's frames and channel
    schedule = one.SCHEDULE + one.BACK_TO_BACK + one.LOUD
    clean = [one.frame(m, t, rng, n, code) for m, t, n, _, code in schedule]
    first = clean[:len(one.SCHEDULE)]
    second = clean[len(one.SCHEDULE):len(one.SCHEDULE) + len(one.BACK_TO_BACK)]
    third = clean[len(one.SCHEDULE) + len(one.BACK_TO_BACK):]
    stream = one.impair([s for f in first for s in f], rng, amplitude=170.0, phase=-2.2,
                        freq=1.8e-5, snr_db=18.0)
    stream += one.impair([s for f in second for s in f], rng, amplitude=150.0, phase=2.9,
                         freq=-1.2e-5, snr_db=12.0)
    stream += one.impair([s for f in third for s in f], rng, amplitude=470.0, phase=0.5,
                         freq=-1.2e-5, snr_db=20.0)
    frames, start = [], 0
    for f in clean:
        if len(f) % 2:
            raise SystemExit(f"a frame of {len(f)} symbols cannot start every frame on lane 0")
        frames.append(stream[start:start + len(f)])
        start += len(f)

    roots = [None if code is None else scrambler.root_from_code(code) for *_, code in schedule]
    results, loads, centres = tracking_events(frames, [e for _, _, _, e, _ in schedule], roots)
    if any(index % 2 for index, _ in loads):
        raise SystemExit("an estimate of the model takes effect on lane 1")
    sof_centres = [n for n in centres if n % 2]
    if not sof_centres or len(sof_centres) == len(centres):
        raise SystemExit("the centres do not fall on both lanes")

    # one line per cycle: {bypass, root, marker, rx_enable, valid, sof, lane 1 i q, lane 0 i q}
    lines = []
    for number, (symbols, result) in enumerate(zip(frames, results)):
        enabled = schedule[number][3]
        gaps = 0.04 if number < len(one.SCHEDULE) else 0.0
        own = one.scramble_setting(schedule[number][4])
        following = one.scramble_setting(schedule[min(number + 1, len(schedule) - 1)][4])
        for position in range(0, len(symbols), 2):
            # Symbols 88 and 89 sit in the input register while the source drives 90 and 91, so
            # the frame keeps its own setting up to that pair.
            root, bypass = own if position <= c.HEADER_SYMBOLS else following
            setting = (bypass << 62) | (root << 44) | (int(enabled) << 42)

            while position != c.HEADER_SYMBOLS and rng.random() < gaps:
                lines.append(setting)
            marker = int(position == c.HEADER_SYMBOLS - 2 and result["accepted"])
            word = setting | (marker << 43) | (1 << 41) | (int(position == 0) << 40)
            for lane in range(2):
                i, q = symbols[position + lane]
                word |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (20 * lane)
            lines.append(word)
    lines += [lines[-1] & ~((1 << 44) - 1) | (1 << 42)] * 40

    # one beat per pair: {sof, eof, modcod, lane 1 i q, lane 0 i q, lane 1 rotation, lane 0 rotation}
    beats = []
    events = []
    for result in results:
        if not result["taken"]:
            continue
        if result["accepted"]:
            events.append(1 << (7 + c.modulation(result["modcod"])))
            total = fe.frame_layout(result["modcod"])[1]
            for k in range(0, len(result["data"]), 2):
                samples = rotations = 0
                for lane in range(2):
                    i, q = result["data"][k + lane]
                    zr, zi = result["rot"][k + lane]
                    samples |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (20 * lane)
                    rotations |= (((zr & 0xFFF) << 12) | (zi & 0xFFF)) << (24 * lane)
                word = (int(k == 0) << 94) | (int(k == total - 2) << 93) | (result["modcod"] << 88)
                beats.append(word | (samples << 48) | rotations)
        elif result["reject_cause"] is not None:
            events.append(1 << (2 + result["reject_cause"]))
        if result["truncated"]:
            events.append(1 << 1)

    files = {
        "fe_sym.hex": [f"{v:016x}" for v in lines],
        "fe_out.hex": [f"{v:024x}" for v in beats],
        "fe_events.hex": [f"{v:03x}" for v in events],
        "fe_loads.hex": [f"{(index << 24) | (word & 0xFFFFFF):012x}" for index, word in loads],
        "fe_centres.hex": [f"{index:08x}" for index in centres],
        "fe_len.hex": [f"{len(v):08x}" for v in (lines, beats, events, loads, centres)],
    }
    for name, values in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.writelines(f"{v}\n" for v in values)
    print(f"{len(lines)} cycles, {len(beats)} data pairs, {len(events)} events, {len(loads)} loads, "
          f"{len(centres)} centres ({len(sof_centres)} on lane 1)")


if __name__ == "__main__":
    main()
