"""Compare the block's captured ports with the model, or write a stream to capture against.

Files hold one hexadecimal word per line in the test case formats; lines starting with // and
blank lines are skipped.

    sym.hex  every sym_clk cycle at the input: {valid, sof, iq[19:0]}
    llr.hex  every LLR beat taken (valid and ready): {sof, eof, modcod[4:0], data[119:0]}
    ret.hex  every return beat taken: {sof, eof, modcod[4:0], data[15:0]}
    dfr.hex  every deframer beat taken: {sof, eof, pass, modcod[4:0], data[15:0]}
"""
import argparse
import sys
from pathlib import Path

from . import bch, channel, frx, tx
from . import constants as c

HEADER = "// written by frx_model.capture\n"


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def write_words(path, words, digits):
    Path(path).write_text(HEADER + "".join(f"{word:0{digits}x}\n" for word in words))


def signed(value):
    return value - 1024 if value & 0x200 else value


def symbol_frames(words):
    """Frames of (i, q) from the valid input cycles, each starting at sof; cycles before the first sof are left out."""
    frames = []
    for cycle, word in enumerate(words):
        valid, sof = (word >> 21) & 1, (word >> 20) & 1
        if not valid:
            if sof:
                raise ValueError(f"sym cycle {cycle}: sof without valid is a testbench control word, not a capture")
            continue
        if sof:
            frames.append([])
        if frames:
            frames[-1].append((signed((word >> 10) & 0x3FF), signed(word & 0x3FF)))
    return frames


def expected_llr_words(frames, llr_shift, scramble):
    words = []
    results = frx.expected_llr(frames, llr_shift=llr_shift, scramble=[scramble] * len(frames))
    for result in results:
        beats = result["beats"]
        for index, beat in enumerate(beats):
            words.append((int(index == 0) << 126) | (int(index == len(beats) - 1) << 125)
                         | (result["modcod"] << 120) | beat)
    return words, results


def expected_dfr_words(returns):
    beats = [{"sof": (word >> 22) & 1, "eof": (word >> 21) & 1, "modcod": (word >> 16) & 0x1F,
              "data": word & 0xFFFF} for word in returns]
    output, events = bch.run_returns(beats)
    words = [(beat["sof"] << 23) | (beat["eof"] << 22) | (beat["pass"] << 21)
             | (beat["modcod"] << 16) | beat["data"] for beat in output]
    return words, events


def compare(name, expected, captured, digits):
    for index, (want, got) in enumerate(zip(expected, captured)):
        if want != got:
            print(f"{name}: MISMATCH at beat {index}: model {want:0{digits}x}, block {got:0{digits}x}")
            return False
    if len(expected) != len(captured):
        print(f"{name}: MISMATCH in length: model {len(expected)} beats, block {len(captured)}")
        return False
    print(f"{name}: {len(captured)} beats match")
    return True


def scramble_root(text):
    return None if text == "bypass" else int(text, 0)


def run_compare(args):
    frames = symbol_frames(read_words(args.sym))
    llr_words, results = expected_llr_words(frames, args.llr_shift, args.scramble)
    accepted = sum(result["accepted"] and not result["truncated"] for result in results)
    print(f"sym: {len(frames)} frames, {accepted} accepted in full")
    same = compare("llr", llr_words, read_words(args.llr), 32)
    if args.ret:
        dfr_words, events = expected_dfr_words(read_words(args.ret))
        print(f"ret: {events['pass']} frames pass, {events['fail']} fail, {events['corrected']} bits corrected")
        same = compare("dfr", dfr_words, read_words(args.dfr), 6) and same
    return 0 if same else 1


def run_stream(args):
    """A stream from the transmitter with the model's own outputs, returned as a converged LDPC core would."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    built = [tx.build_frame(modcod, seed=args.seed + number) for number, modcod in enumerate(args.modcod)]
    samples = channel.impair([symbol for frame in built for symbol in frame["symbols"]], args.seed,
                             phase_rad=args.phase, amplitude=args.amplitude)
    frames = []
    sym = [0] * args.idle
    for frame in built:
        part, samples = samples[:len(frame["symbols"])], samples[len(frame["symbols"]):]
        frames.append(part)
        sym += [(1 << 21) | (int(index == 0) << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)
                for index, (i, q) in enumerate(part)]
    llr_words, _ = expected_llr_words(frames, args.llr_shift, args.scramble)

    returns = []
    for frame, modcod in zip(built, args.modcod):
        hard = bch.hard_beats(list(frame["bch"]))
        returns += [(int(index == 0) << 22) | (int(index == len(hard) - 1) << 21) | (modcod << 16) | beat
                    for index, beat in enumerate(hard)]
    dfr_words, _ = expected_dfr_words(returns)

    write_words(out / "sym.hex", sym, 6)
    write_words(out / "llr.hex", llr_words, 32)
    write_words(out / "ret.hex", returns, 6)
    write_words(out / "dfr.hex", dfr_words, 6)
    print(f"stream: {len(built)} frames, {len(sym)} cycles, {len(llr_words)} llr beats, "
          f"{len(dfr_words)} deframer beats in {out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m frx_model.capture")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="compare captured ports with the model")
    check.add_argument("--sym", required=True)
    check.add_argument("--llr", required=True)
    check.add_argument("--ret")
    check.add_argument("--dfr")

    stream = commands.add_parser("stream", help="write a stream from the transmitter and the model's outputs")
    stream.add_argument("--out", required=True)
    stream.add_argument("--modcod", type=int, nargs="+", default=[1, 12, 18, 27])
    stream.add_argument("--seed", type=int, default=1)
    stream.add_argument("--idle", type=int, default=4, help="cycles without valid ahead of the first frame")
    stream.add_argument("--phase", type=float, default=0.3)
    stream.add_argument("--amplitude", type=float, default=160.0)

    for command in (check, stream):
        command.add_argument("--llr-shift", type=lambda text: int(text, 0), default=None,
                             help="LLR_SHIFT register value (default: its reset value)")
        command.add_argument("--scramble", type=scramble_root, default=c.SCRAMBLE_ROOT_DEFAULT,
                             help="SCRAMBLE root of every frame, or 'bypass' (default: the reset root)")
    args = parser.parse_args(argv)
    if args.command == "compare" and bool(args.ret) != bool(args.dfr):
        parser.error("--ret and --dfr go together")
    try:
        return run_compare(args) if args.command == "compare" else run_stream(args)
    except ValueError as error:
        print(f"capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
