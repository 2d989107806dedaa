#!/usr/bin/env python3
"""Writes the BCH unit testbench vectors under build/bch/, build/bch_x2/ at two lanes, or the folder given."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from frx_model import bch  # noqa: E402
from frx_model import constants as c  # noqa: E402

MODCOD_BY_RATE = {}
for modcod in c.VALID_MODCODS:
    MODCOD_BY_RATE.setdefault(c.rate(modcod), modcod)


def frame(rng, modcod, errors):
    k_bch, n_bch = bch.sizes(modcod)
    info = [rng.randrange(2) for _ in range(k_bch)]
    received = bch.encode(info, modcod)
    for position in rng.sample(range(n_bch), errors):
        received[position] ^= 1
    beats = bch.hard_beats(received)
    if n_bch % 16:
        # the core may leave anything in the unused half of the last beat
        beats[-1] |= rng.randrange(256) << 8
    return [{"sof": int(j == 0), "eof": int(j == len(beats) - 1), "modcod": modcod,
             "data": data, "idle": 0} for j, data in enumerate(beats)]


def main_stream(rng):
    returns = []

    # beats without a start of frame after reset
    orphan = frame(rng, 1, 0)[:4]
    for beat in orphan:
        beat["sof"] = 0
    orphan[-1]["eof"] = 1
    returns += orphan

    # every size with 0, 12 and 13 or more errors, back to back
    sizes = sorted(MODCOD_BY_RATE.values())
    for index, modcod in enumerate(sizes):
        for errors in (0, 12, 13 + index % 5):
            returns += frame(rng, modcod, errors)
    for modcod in (12, 18, 24, 27):
        returns += frame(rng, modcod, rng.randrange(1, 12))

    # a truncated return, a long one, a start of frame inside a frame, a modcod without code
    truncated = frame(rng, 3, 2)[:100]
    truncated[-1]["eof"] = 1
    returns += truncated
    long = frame(rng, 4, 0)
    long[-1]["eof"] = 0
    long += [{"sof": 0, "eof": int(j == 2), "modcod": 4, "data": rng.randrange(65536), "idle": 0}
             for j in range(3)]
    returns += long
    returns += frame(rng, 2, 5)[:57]
    returns += frame(rng, 2, 5)
    invalid = frame(rng, 1, 0)
    for beat in invalid:
        beat["modcod"] = 11
    returns += invalid
    returns += frame(rng, 5, 12)

    # gaps inside a frame and between frames
    gapped = frame(rng, 6, 7)
    for beat in gapped:
        beat["idle"] = rng.choice((0, 0, 0, 1, 3))
    returns += gapped
    late = frame(rng, 1, 1)
    late[0]["idle"] = 40
    returns += late
    return returns


def measure_stream(rng):
    # the longest code back to back, deframer always ready
    returns = []
    for errors in (0, 12, 3, 12, 0, 12):
        returns += frame(rng, 10, errors)
    return returns


def failed_stream(rng):
    # returns that fail at once, then beats without a start of frame after each
    returns = []
    no_code = frame(rng, 2, 0)[:221]
    for beat in no_code:
        beat["modcod"] = 29
    no_code[-1]["eof"] = 1
    returns += no_code
    returns += [{"sof": 1, "eof": 1, "modcod": 29, "data": rng.randrange(65536), "idle": 0}]
    returns += [{"sof": 0, "eof": int(j == 2), "modcod": 29, "data": rng.randrange(65536), "idle": 0}
                for j in range(3)]
    returns += [{"sof": 1, "eof": 1, "modcod": 1, "data": rng.randrange(65536), "idle": 0}]
    returns += [{"sof": 0, "eof": int(j == 1), "modcod": 1, "data": rng.randrange(65536), "idle": 0}
                for j in range(2)]
    return returns


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def ret_word(beat):
    return (beat["idle"] << 23) | (beat["sof"] << 22) | (beat["eof"] << 21) | \
        (beat["modcod"] << 16) | beat["data"]


def dfr_word(beat):
    return (beat["sof"] << 23) | (beat["eof"] << 22) | (beat["pass"] << 21) | \
        (beat["modcod"] << 16) | beat["data"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1)
    args = parser.parse_args()
    folder = args.folder or os.path.join(ROOT, "build", "bch" if args.lanes == 1 else "bch_x2")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(2024)

    main_returns = main_stream(rng)
    measure_returns = measure_stream(rng)
    after_bist = frame(rng, 7, 12)
    before_bist = frame(rng, 10, 0) + frame(rng, 10, 0)

    returns = main_returns + measure_returns
    output, events = bch.run_returns(returns)
    bist_output, bist_events = bch.run_returns(after_bist)
    measured_from = len(bch.run_returns(main_returns)[0])

    write_hex(os.path.join(folder, "ret.hex"), [ret_word(beat) for beat in returns], 8)
    write_hex(os.path.join(folder, "dfr.hex"), [dfr_word(beat) for beat in output], 6)
    write_hex(os.path.join(folder, "ret_bist.hex"),
              [ret_word(beat) for beat in before_bist + after_bist], 8)
    write_hex(os.path.join(folder, "dfr_bist.hex"), [dfr_word(beat) for beat in bist_output], 6)
    counts = [len(returns), len(output), measured_from, events["pass"], events["fail"],
              events["len_error"], events["dropped"], events["corrected"],
              len(before_bist), len(after_bist), len(bist_output), bist_events["pass"],
              bist_events["corrected"]]
    write_hex(os.path.join(folder, "bch_len.hex"), counts, 8)

    # frames held at the deframer port, and failed returns while both buffers are held
    tail = [frame(rng, 1, 2), frame(rng, 4, 6)]
    held = [frame(rng, 1, 1), frame(rng, 1, 4), frame(rng, 1, 0)]
    waiting = [frame(rng, 1, 3), frame(rng, 1, 5)]
    failed = failed_stream(rng)
    after_failed = frame(rng, 1, 0)
    failed_part = waiting[0] + waiting[1] + failed + after_failed
    tail_output = [bch.run_returns(returns)[0] for returns in tail]
    tail_events = bch.run_returns(tail[1])[1]
    failed_output, failed_events = bch.run_returns(failed_part)
    held_part = sum(held, [])
    hold_returns = tail[0] + tail[1] + held_part + failed_part
    hold_output = tail_output[0][:-3] + tail_output[1] + failed_output
    failed_from = len(tail[0] + tail[1] + held_part)
    failed_first = failed_from + len(waiting[0] + waiting[1])
    write_hex(os.path.join(folder, "ret_hold.hex"), [ret_word(beat) for beat in hold_returns], 8)
    write_hex(os.path.join(folder, "dfr_hold.hex"), [dfr_word(beat) for beat in hold_output], 6)
    hold_counts = [len(tail[0]), len(tail[0] + tail[1]), failed_from, failed_from - len(held[2]),
                   len(tail_output[0]), len(tail_output[1]), tail_events["pass"],
                   len(hold_returns), failed_first, failed_first + len(failed) - 1, len(hold_output),
                   failed_events["pass"], failed_events["fail"], failed_events["len_error"],
                   failed_events["dropped"], failed_events["corrected"]]
    write_hex(os.path.join(folder, "hold_len.hex"), hold_counts, 8)

    # one-beat returns that fail at once, without a short code or with a length error
    aborted = [{"sof": 1, "eof": 1, "modcod": modcod, "data": rng.randrange(65536), "idle": 0}
               for modcod in (23, 0, 10)]
    abort_counts = []

    # two returns held on the buffers, a return waiting for one, then a return that fails at once
    for failing_modcod, failing_beats in ((23, 1), (10, 1), (29, 6)):
        waiting_return = frame(rng, 10, 0)[:2]
        waiting_return[-1]["eof"] = 1
        failing = [{"sof": int(j == 0), "eof": int(j == failing_beats - 1), "modcod": failing_modcod,
                    "data": rng.randrange(65536), "idle": 0} for j in range(failing_beats)]
        abort_counts.append(len(aborted))
        aborted += frame(rng, 1, 0) + frame(rng, 1, 0) + waiting_return
        abort_counts.append(len(aborted))
        aborted += failing
    abort_counts.append(len(aborted))
    write_hex(os.path.join(folder, "ret_abort.hex"), [ret_word(beat) for beat in aborted], 8)
    write_hex(os.path.join(folder, "abort_len.hex"), abort_counts, 8)
    print(f"returns {len(returns)} beats, deframer {len(output)} beats, events {events}")


if __name__ == "__main__":
    main()
