#!/usr/bin/env python3
"""Write the top-level testbench's case files from the reference model."""

import argparse
import contextlib
import math
import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from frx_model import bch, channel, dint, frontend, frx, lane, scrambler, tx  # noqa: E402
from frx_model import constants as c  # noqa: E402

CASES = {1: ROOT / "tests" / "cases", 2: ROOT / "tests" / "cases_x2"}
HEADERS = {1: "// made by tests/gen_cases.py from the reference model, do not edit\n",
           2: "// made by tests/gen_cases.py --lanes 2 from the reference model, do not edit\n"}
LLR_BEATS = c.FRAME_BITS // 24

# stream control words: valid = 0, sof = 1, opcode in iq[19:16], argument in iq[15:0]; a reset
# or BIST entry can first wait for a held return (WAIT_RETURN) and for an LLR frame that is
# partly out (WAIT_LLR), so that both are certain to be in flight
OP_SYM_RESET = 1
OP_CFG_RESET = 2
OP_BIST_ON = 3
OP_BIST_OFF = 4
OP_STALL_ON = 5
OP_STALL_OFF = 6
OP_REG_WRITE = 7
OP_WAIT = 8
OP_REG_BESIDE = 9
OP_REG_SET = 10
OP_RELEASE_ACCESS = 11
OP_RESET_ACCESS = 12
OP_ROUND_RESET = 13
OP_DFR_STALL_ON = 14
OP_DFR_STALL_OFF = 15
WAIT_RETURN = 1 << 15
WAIT_LLR = 1 << 14
CFG_RESET_HELD = 1 << 15

# register roles of reg.hex; the bench holds the addresses
ROLE_RX_ENABLE = 0
ROLE_LLR_SHIFT = 1
ROLE_STATUS = 2
ROLE_SCRAMBLE = 3
ROLE_FREQUENCY = 4
ROLE_FREQUENCY_READ = 5
ROLE_SEED_READ = 6
ROLE_KEPT_READ = 7

SCRAMBLE_BYPASS = 1 << 31

# frame flags of llf.hex and dff.hex; HOLD stops a return halfway until the next reset or BIST,
# SIGNS_RIGHT and SIGNS_WRONG compare the LLR signs with the frame's codeword in cwd.hex
OPTIONAL = 1
HOLD = 2
SIGNS_RIGHT = 4
SIGNS_WRONG = 8

# FREQUENCY is a 24-bit word in steps of 2^-24 cycles per symbol
FREQUENCY_BITS = 24
STEPS_PER_CYCLE = 1 << FREQUENCY_BITS

# cycles the stream is held for a FREQUENCY read between frames, about 30 cfg_clk cycles
READ_HOLD = 150

# a FREQUENCY read beside the stream must find the word unchanged for this many symbols
READ_SPAN = 600

# counters of cnt.hex in register order
COUNTERS = (
    "frames_qpsk", "frames_8psk", "frames_16apsk", "frames_32apsk",
    "reject_dummy", "reject_no_short_code", "reject_reserved", "reject_normal_size",
    "reject_no_pilots", "truncated", "drop_busy", "aborted",
    "bch_pass", "bch_fail", "bch_corrected", "bch_len_error", "bch_dropped",
)
FRAME_COUNTERS = COUNTERS[0:4]
REJECT_COUNTERS = COUNTERS[4:9]

# ldpc_llr_ready low for this many cycles or more lets the read-out drain
LONG_STALL = 8

# run parameters of par.hex, in this order
PARAMETERS = ("queue_depth", "llr_ready_pct", "dfr_ready_pct", "hard_valid_pct", "stall_period",
              "stall_cycles")


def expected_cause(modcod, frame_type):
    if modcod == 0:
        return c.REJECT_DUMMY
    if modcod in c.NO_SHORT_CODE:
        return c.REJECT_NO_SHORT_CODE
    if modcod in c.RESERVED:
        return c.REJECT_RESERVED
    if not frame_type & 2:
        return c.REJECT_NORMAL_SIZE
    if not frame_type & 1:
        return c.REJECT_NO_PILOTS
    return None


def expected_llr(records):
    """LLR beats of each frame from the front end, lane and deinterleaver models.

    This follows frx.expected_llr but passes the frames that the front end must skip and the
    LLR shift and scrambling setting that each frame sees.
    """
    take = [record["counted"] for record in records]
    scramble = [record["scramble"] for record in records]
    seeds = [record["seed"] for record in records]
    results = frontend.run_frontend([record["iq"] for record in records], take=take,
                                    scramble=scramble, seeds=seeds)
    for record, result in zip(records, results):
        result["beats"] = []
        if result["accepted"] and result["taken"] and not result["truncated"]:
            modcod = result["modcod"]
            rows = [lane.demap(i, q, zr, zi, modcod, llr_shift=record["shift"])
                    for (i, q), (zr, zi) in zip(result["data"], result["rot"])]
            result["beats"] = dint.ldpc_beats(dint.deinterleave(rows, modcod))
    return results


def shift_register(shifts):
    return sum(shifts[mod] << (4 * mod) for mod in range(4))


def frequency_word(freq):
    return round(freq * STEPS_PER_CYCLE)


def sign_errors(beats, codeword):
    # a zero LLR has no sign, so it counts as wrong
    llrs = frx.llr_from_beats(beats)
    return sum(1 for value, bit in zip(llrs, codeword) if (value <= 0 if bit == 0 else value >= 0))


def scramble_setting(value):
    """Receiver setting of a SCRAMBLE value as the model takes it: a ROOT, or None for BYPASS."""
    return None if value & SCRAMBLE_BYPASS else value & ((1 << 18) - 1)


class Run:
    """One bench run: the symbol stream, the expected port traffic and the counters."""

    def __init__(self, name, seed, lanes, frequency=0.0, noisy=True):
        self.name = name
        self.lanes = lanes
        self.rng = numpy.random.default_rng(seed)
        self.frequency = frequency
        self.noisy = noisy
        self.phase = float(self.rng.uniform(-math.pi, math.pi))
        self.symbols_sent = 0
        self.shift = dict(c.LLR_SHIFT_DEFAULT)
        self.scramble = c.SCRAMBLE_ROOT_DEFAULT
        self.scramble_next = None
        self.epoch = 0

        # SEED as written, and the load that the next taken frame makes (both resets request
        # one, of SEED 0)
        self.seed_value = 0
        self.seed_pending = 0
        self.after_frame = []
        self.frame_reads = []

        self.stream = []
        self.frames = []
        self.segments = [[]]
        self.reg_writes = []
        self.parameters = dict(queue_depth=2, llr_ready_pct=100, dfr_ready_pct=100,
                               hard_valid_pct=100, stall_period=0, stall_cycles=0)
        self.overrides = {}

    # symbol stream

    def control(self, opcode, argument=0):
        self.stream.append((0, 1, (opcode << 16) | (argument & 0xFFFF)))

    def cycles(self, count):
        """Symbols that count cycles carry, for a mark that is meant in cycles."""
        return count * self.lanes

    def frame_time(self, modcod):
        """Hold the stream for the cycles that a frame of modcod is shorter than at one lane.

        A reset that waits for the LLRs of the next frame then comes as long after the frame
        before it as at one lane, when that frame has left the deframer port.
        """
        symbols = c.frame_symbols(c.modulation(modcod))
        self.wait(symbols - symbols // self.lanes)

    @contextlib.contextmanager
    def own_draws(self, seed):
        """Frames streamed inside draw from a generator of their own, so that the error
        positions drawn later for the frames before them stay those of the one-lane case."""
        shared = self.rng
        self.rng = numpy.random.default_rng(seed)
        yield
        self.rng = shared

    def wait(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.control(OP_WAIT, step)
            cycles -= step

    def frame(self, modcod, pls_modcod=None, pls_type=3, llr="required", dfr="required",
              errors=0, error_positions=None, ret="normal", keep=None,
              gap_pct=0, counted=True, fresh_check=False, hold=False, delay=8, marks=(),
              root="receiver", core="converged", check_signs=False, signs=None,
              unlike_seed=None, lane=0):
        """Stream one frame and return its record.

        llr and dfr are "required", "optional" (may be missing or cut) or "none" (must not
        appear). ret is "normal", "truncated", "long", "none" (the core returns nothing)
        or "stray" (start-less beats ahead of the normal return). keep cuts the frame after
        that many symbols. counted is False for a frame whose header the front end must
        ignore. hold stops the frame's return halfway until the next reset or BIST entry.
        delay is the number of cycles from the frame's last LLR beat to the earliest start of
        its return, and returns keep their order.
        marks are (symbol, opcode, argument) control words inside the frame. root is the
        transmitter's scrambling root (None sends the frame unscrambled), by default the one
        that the receiver is set to. core is "converged" (the LDPC core returns the sent
        codeword with the run's errors) or "failed" (it returns the signs of the frame's own
        LLRs, which must then fail BCH). check_signs asks that the signs of the frame's LLRs
        give the sent codeword. signs is "right" or "wrong" for a frame whose LLR signs the
        bench compares with its codeword: every sign must be right, or at least one wrong.
        unlike_seed is a seed whose load in this frame would change its LLRs, which the
        generator checks. lane 1 (two lanes only) sends header symbol 0 on lane 1 of the
        cycle with sym_sof, behind an empty symbol on lane 0, and one more empty symbol after
        the frame brings the next one back to lane 0. The block reads such a frame from the
        empty symbol, and so does the model.
        """
        seed = int(self.rng.integers(0, 2 ** 31))
        if root == "receiver":
            root = self.scramble
        built = tx.build_frame(modcod, seed, pls_modcod=pls_modcod, pls_type=pls_type, root=root)
        amplitude = float(self.rng.uniform(130.0, 180.0))
        phase = self.phase + 2.0 * math.pi * self.frequency * self.symbols_sent
        snr = None
        if self.noisy:
            snr = (9.0, 13.0, 17.0, 21.0)[c.modulation(modcod)]
        iq = channel.impair(built["symbols"], seed + 1, phase_rad=phase,
                            freq_cycles_per_symbol=self.frequency, amplitude=amplitude,
                            snr_db=snr)
        if keep is not None:
            iq = iq[:keep]
        if lane:
            iq = [(0, 0), *iq, (0, 0)]
        self.symbols_sent += len(iq)
        if len(iq) % self.lanes:
            raise SystemExit(f"{self.name}: a frame of {len(iq)} symbols ends inside a cycle")

        controls = {}
        for symbol, opcode, argument in marks:
            if symbol % self.lanes:
                raise SystemExit(f"{self.name}: a mark at symbol {symbol} falls inside a cycle")
            controls.setdefault(symbol, []).append((opcode, argument))

        # Gaps are drawn for every symbol as at one lane, so that the frames are the same at
        # two lanes. Those drawn for a symbol on lane 1 wait for the next cycle.
        gaps = 0
        for index, (i, q) in enumerate(iq):
            for opcode, argument in controls.get(index, []):
                self.control(opcode, argument)
            while gap_pct and self.rng.uniform(0, 100) < gap_pct:
                gaps += 1
            word = ((i & 0x3FF) << 10) | (q & 0x3FF)
            position = index % self.lanes
            if position == 0:
                self.stream += [(0, 0, 0)] * gaps
                gaps = 0
                self.stream.append((1, int(index == 0), word))
            else:
                valid, sof, low = self.stream[-1]
                self.stream[-1] = (valid, sof, low | word << (20 * position))
        self.stream += [(0, 0, 0)] * gaps

        record = dict(built=built, iq=iq, modcod=modcod, pls_modcod=pls_modcod,
                      pls_type=pls_type, llr=llr, dfr=dfr, errors=errors,
                      error_positions=error_positions, ret=ret,
                      counted=counted, fresh_check=fresh_check, hold=hold, delay=delay,
                      core=core, check_signs=check_signs, signs=signs, unlike_seed=unlike_seed,
                      misaligned=bool(lane), seed=None, shift=dict(self.shift), scramble=self.scramble,
                      epoch=self.epoch)
        self.frames.append(record)
        self.segments[-1].append(record)

        # a taken frame makes the pending load, then the writes and resets inside it act
        if counted:
            record["seed"] = self.seed_pending
            self.seed_pending = None
        for bind in self.frame_reads:
            bind(record)
        self.frame_reads = []
        for action, value in self.after_frame:
            if action == "seed":
                self.seed_written(value)
            else:
                self.seed_value = 0
                self.seed_pending = None
        self.after_frame = []

        # a SCRAMBLE write inside the frame reaches the next header
        if self.scramble_next is not None:
            self.scramble = scramble_setting(self.scramble_next)
            self.scramble_next = None
        return record

    def sym_reset(self, cycles=100, wait=0, release=None, during=None):
        """sym_rst_n alone, with a FREQUENCY access at the release if release is given.

        release is ("write", value) or ("read", None), and a read expects 0. during is a
        FREQUENCY value written while the reset is asserted, after the bench's STATUS read.
        """
        if release is not None:
            self.release_access(release, lambda: 0)
        if during is not None:
            self.reg_writes.append((ROLE_FREQUENCY, during))
            self.control(OP_RESET_ACCESS, len(self.reg_writes) - 1)
        self.control(OP_SYM_RESET, wait | cycles)

        # tracking restarts from reset, so the model starts a new list, and the counters
        # start again from 0; the reset requests a load of the last SEED written
        self.segments.append([])
        self.epoch += 1
        self.seed_pending = self.seed_value
        if during is not None:
            self.seed_written(during)
        if release is not None and release[0] == "write":
            self.seed_written(release[1])

    def release_access(self, release, expected):
        kind, value = release
        if kind == "write":
            self.reg_writes.append((ROLE_FREQUENCY, value))
        else:
            self.reg_writes.append((ROLE_FREQUENCY_READ, expected))
        self.control(OP_RELEASE_ACCESS, len(self.reg_writes) - 1)

    def cfg_reset(self, cycles):
        """cfg_rst_n for cycles of cfg_clk with the stream held until the copies follow."""
        self.control(OP_CFG_RESET, CFG_RESET_HELD | cycles)
        self.shift = dict(c.LLR_SHIFT_DEFAULT)
        self.scramble = c.SCRAMBLE_ROOT_DEFAULT

    def cfg_reset_mark(self, cycles):
        """Control word for cfg_rst_n beside the stream.

        The sym_clk copies return to the reset values within 10 cfg_clk cycles, somewhere in
        the frame, so the settings must be the defaults already.
        """
        if self.shift != c.LLR_SHIFT_DEFAULT or self.scramble != c.SCRAMBLE_ROOT_DEFAULT:
            raise SystemExit(f"{self.name}: cfg_rst_n beside the stream changes the settings")
        return (OP_CFG_RESET, cycles)

    def cfg_reset_marks(self, symbol, cycles, release):
        """Control words for cfg_rst_n beside the stream at symbol of the next frame, with a
        FREQUENCY access held over the release.

        SEED returns to 0 and a pending load is dropped. A write at the release is loaded as
        any write, and a read returns the word at that point of the frame.
        """
        marks = []
        if release[0] == "write":
            self.reg_writes.append((ROLE_FREQUENCY, release[1]))
        else:
            holder = {}
            self.reg_writes.append((ROLE_FREQUENCY_READ, lambda: self.word_at(holder, symbol)))
            self.frame_reads.append(lambda record: holder.update(record=record))
        marks.append((symbol, OP_RELEASE_ACCESS, len(self.reg_writes) - 1))
        marks.append((symbol, *self.cfg_reset_mark(cycles)))
        self.after_frame.append(("cfg_reset", None))
        if release[0] == "write":
            self.after_frame.append(("seed", release[1]))
        return marks

    def round_reset_mark(self, symbol, value, edges):
        """Control word that writes FREQUENCY beside the stream and asserts cfg_rst_n for 6
        cycles, the pin falling edges cfg_clk edges after the write's acknowledge.

        The reset drops the write's load and returns SEED to 0, so no later frame loads it.
        """
        if self.shift != c.LLR_SHIFT_DEFAULT or self.scramble != c.SCRAMBLE_ROOT_DEFAULT:
            raise SystemExit(f"{self.name}: cfg_rst_n beside the stream changes the settings")
        self.reg_writes.append((ROLE_FREQUENCY, value))
        self.after_frame.append(("seed", value))
        self.after_frame.append(("cfg_reset", None))
        return (symbol, OP_ROUND_RESET, (edges << 8) | (len(self.reg_writes) - 1))

    def frequency_read_mark(self, symbol):
        """Control word that reads FREQUENCY beside the stream at symbol of the next frame."""
        holder = {}
        self.reg_writes.append((ROLE_FREQUENCY_READ, lambda: self.word_at(holder, symbol)))
        self.frame_reads.append(lambda record: holder.update(record=record))
        return (symbol, OP_REG_BESIDE, len(self.reg_writes) - 1)

    def start_word_mark(self, symbol, seed=None):
        """Control word that reads FREQUENCY at symbol of the next frame, before its first pilot
        block: the seed that the frame must load, or with seed None the word that it keeps.

        The model must give the same word as the specification.
        """
        holder = {}

        def expected():
            record = holder["record"]
            word = self.word_at(holder, symbol)
            if seed is None:
                wanted = record["model"]["frequency_before"]
                if record["seed"] is not None:
                    raise SystemExit(f"{self.name}: a frame that must keep its word loads a seed")
            else:
                wanted = frontend.wrap(seed, FREQUENCY_BITS)
                if record["seed"] != wanted:
                    raise SystemExit(f"{self.name}: a frame loads {record['seed']}, not {wanted}")
            if word != wanted:
                raise SystemExit(f"{self.name}: the model reads {word} at symbol {symbol}, "
                                 f"not {wanted}")
            return word

        self.reg_writes.append((ROLE_KEPT_READ if seed is None else ROLE_SEED_READ, expected))
        self.frame_reads.append(lambda record: holder.update(record=record))
        return (symbol, OP_REG_BESIDE, len(self.reg_writes) - 1)

    def word_at(self, holder, symbol):
        model = holder["record"]["model"]
        word = frontend.frequency_at(model, symbol)
        if any(symbol < position <= symbol + READ_SPAN
               for position, _ in model["frequency_changes"]):
            raise SystemExit(f"{self.name}: the frequency word changes within {READ_SPAN} "
                             f"symbols of a read at symbol {symbol}")
        return word

    # FREQUENCY

    def seed_written(self, value):
        self.seed_value = frontend.wrap(value, FREQUENCY_BITS)
        self.seed_pending = self.seed_value

    def frequency_set(self, value):
        """FREQUENCY written between frames with the stream held until the copy has followed."""
        self.control(OP_REG_SET, len(self.reg_writes))
        self.reg_writes.append((ROLE_FREQUENCY, value))
        self.seed_written(value)

    def frequency_mark(self, value):
        """Control word that writes FREQUENCY beside the stream, loaded by the next taken frame."""
        self.reg_writes.append((ROLE_FREQUENCY, value))
        self.after_frame.append(("seed", value))
        return (OP_REG_BESIDE, len(self.reg_writes) - 1)

    def frequency_check(self):
        """FREQUENCY read after the last frame, with the stream held while the read is out."""
        if self.segments[-1]:
            record = self.frames[-1]
            expected = lambda: record["model"]["frequency"]  # noqa: E731
        else:
            expected = lambda: 0  # noqa: E731
        self.reg_writes.append((ROLE_FREQUENCY_READ, expected))
        self.control(OP_REG_BESIDE, len(self.reg_writes) - 1)
        self.wait(READ_HOLD)

    def settings(self, role, value):
        if role == ROLE_LLR_SHIFT:
            self.shift = {mod: (value >> (4 * mod)) & 0xF for mod in range(4)}
        elif role == ROLE_SCRAMBLE:
            self.scramble = scramble_setting(value)

    def reg_write(self, role, value):
        """Write with RX_ENABLE at 0 and no frame in flight (RX_ENABLE itself at once)."""
        self.control(OP_REG_WRITE, len(self.reg_writes))
        self.reg_writes.append((role, value))
        self.settings(role, value)

    def reg_set(self, role, value):
        """Write between frames with the stream held until the sym_clk copy has followed."""
        self.control(OP_REG_SET, len(self.reg_writes))
        self.reg_writes.append((role, value))
        self.settings(role, value)

    def scramble_mark(self, value):
        """Control word that writes SCRAMBLE beside the stream, for the next frame on."""
        self.reg_writes.append((ROLE_SCRAMBLE, value))
        self.scramble_next = value
        return (OP_REG_BESIDE, len(self.reg_writes) - 1)

    def status_mark(self, mask, value):
        """Control word that reads STATUS and expects value in the bits of mask."""
        self.reg_writes.append((ROLE_STATUS, (value << 8) | mask))
        return (OP_REG_BESIDE, len(self.reg_writes) - 1)

    def count(self, name, low, high=None):
        self.overrides[name] = (low, low if high is None else high)

    # expected traffic

    def model_llr(self):
        for segment in self.segments:
            if segment:
                results = expected_llr(segment)
                for record, result in zip(segment, results):
                    record["model"] = result

            # a load that a frame makes, or must not make, has to show in its LLRs
            for index, record in enumerate(segment):
                seed = record["seed"]
                if seed is not None and seed != record["model"]["frequency_before"] \
                        and record["model"]["beats"]:
                    changed = [dict(other, seed=None) if other is record else other
                               for other in segment[:index + 1]]
                    if expected_llr(changed)[index]["beats"] == record["model"]["beats"]:
                        raise SystemExit(f"{self.name}: the seed load of a frame changes no LLR")
                if record["unlike_seed"] is not None:
                    changed = [dict(other, seed=record["unlike_seed"]) if other is record else other
                               for other in segment[:index + 1]]
                    if expected_llr(changed)[index]["beats"] == record["model"]["beats"]:
                        raise SystemExit(f"{self.name}: a seed load would not change the LLRs")

            # after an abort or a skipped frame the tracking history is the front end's own
            # choice, so such a frame must come out the same from a fresh start
            for record in segment:
                if record["fresh_check"]:
                    alone = expected_llr([record])[0]
                    if alone["beats"] != record["model"]["beats"]:
                        raise SystemExit(f"{self.name}: a frame after an abort depends on the "
                                         "tracking history, use a clean channel")

    def check_header(self, record):
        model = record["model"]

        # a frame on lane 1 is expected as the model reads it, which must be a reject
        if record["misaligned"]:
            if model["accepted"]:
                raise SystemExit(f"{self.name}: a frame on lane 1 decodes as MODCOD "
                                 f"{model['modcod']}, send another")
            return model["reject_cause"]
        header = record["modcod"] if record["pls_modcod"] is None else record["pls_modcod"]
        cause = expected_cause(header, record["pls_type"])
        if cause is None:
            if not model["accepted"] or model["modcod"] != header:
                raise SystemExit(f"{self.name}: the model does not decode header {header}")
        elif model["accepted"] or model["reject_cause"] != cause:
            raise SystemExit(f"{self.name}: header {header} type {record['pls_type']} gives "
                             f"cause {model['reject_cause']}, not {cause}")
        return cause

    def return_bits(self, record, modcod):
        """The LDPC core's hard bits: the frame's BCH codeword, with the run's errors.

        A frame whose header names another MODCOD is returned as a codeword of that MODCOD,
        as a core that converged would return it. A core that failed returns the hard
        decisions of the frame's LLRs (bit 1 for a negative LLR).
        """
        if record["core"] == "failed":
            n_bch = c.bch_sizes(modcod)[1]
            llrs = frx.llr_from_beats(record["model"]["beats"])
            return [int(value < 0) for value in llrs[:n_bch]]
        if modcod == record["modcod"]:
            bits = list(record["built"]["bch"])
        else:
            k_bch = c.bch_sizes(modcod)[0]
            bits = bch.encode([int(bit) for bit in self.rng.integers(0, 2, k_bch)], modcod)
        positions = record["error_positions"]
        if positions is None:
            positions = self.rng.choice(len(bits), size=record["errors"], replace=False)
        for position in positions:
            bits[int(position)] ^= 1
        return bits

    def return_words(self, record, bits, modcod):
        hard = bch.hard_beats(bits)
        words = [(modcod << 16) | beat for beat in hard]
        words[0] |= 1 << 22
        words[-1] |= 1 << 21
        kind = record["ret"]
        if kind == "truncated":
            words = words[:len(words) // 3]
            words[-1] |= 1 << 21
        elif kind == "long":
            words[-1] &= ~(1 << 21)
            words += [(modcod << 16) | int(value) for value in self.rng.integers(0, 1 << 16, 40)]
            words[-1] |= 1 << 21
        elif kind == "none":
            words = []
        elif kind == "stray":
            stray = [(modcod << 16) | int(value) for value in self.rng.integers(0, 1 << 16, 60)]
            stray[-1] |= 1 << 21
            words = stray + words
        return words

    def build(self):
        self.model_llr()
        counts = {name: [0, 0] for name in COUNTERS}

        def add(name, low, high=None):
            counts[name][0] += low
            counts[name][1] += low if high is None else high

        self.llr_frames = []
        self.dfr_frames = []
        for record in self.frames:
            if not record["counted"]:
                continue
            cause = self.check_header(record)

            # a sym_clk reset clears the counters, so only the last epoch counts
            live = int(record["epoch"] == self.epoch)
            if cause is not None:
                add(REJECT_COUNTERS[cause], live)
                continue

            # the frame goes on as its header says
            modcod = record["model"]["modcod"]
            add(FRAME_COUNTERS[c.modulation(modcod)], live)
            if record["model"]["truncated"]:
                add("truncated", live)
                continue
            if record["llr"] == "none":
                continue

            beats = record["model"]["beats"]
            if len(beats) != LLR_BEATS:
                raise SystemExit(f"{self.name}: {len(beats)} LLR beats in a frame")
            if record["check_signs"]:
                llrs = frx.llr_from_beats(beats)
                wrong = sum(1 for value, bit in zip(llrs, record["built"]["ldpc"])
                            if value and (value < 0) != bool(bit))
                if wrong:
                    raise SystemExit(f"{self.name}: {wrong} LLR signs of a MODCOD {modcod} "
                                     "frame disagree with the sent codeword")
            signs_flag = 0
            if record["signs"] is not None:
                wrong = sign_errors(beats, record["built"]["ldpc"])
                if (wrong == 0) != (record["signs"] == "right"):
                    raise SystemExit(f"{self.name}: {wrong} LLR signs of a MODCOD {modcod} "
                                     f"frame are wrong, but they must be {record['signs']}")
                signs_flag = SIGNS_RIGHT if record["signs"] == "right" else SIGNS_WRONG
                print(f"{self.name}: frame {self.frames.index(record)} (MODCOD {modcod}), "
                      f"{wrong} LLR signs wrong")
            llr_words = [(int(index == 0) << 126) | (int(index == LLR_BEATS - 1) << 125)
                         | (modcod << 120) | beat for index, beat in enumerate(beats)]
            bits = self.return_bits(record, modcod)
            ret_words = self.return_words(record, bits, modcod)
            flags = (0 if record["llr"] == "required" else OPTIONAL) | (HOLD * record["hold"]) \
                | signs_flag
            self.llr_frames.append(dict(words=llr_words, ret=ret_words, flags=flags,
                                        delay=record["delay"], codeword=record["built"]["ldpc"]))
            if record["dfr"] == "none":
                continue

            # the BCH model of a stream of returns gives the deframer beats and the events
            sure = int(record["dfr"] == "required")
            returned = [dict(sof=word >> 22 & 1, eof=word >> 21 & 1, modcod=word >> 16 & 31,
                             data=word & 0xFFFF) for word in ret_words]
            output, events = bch.run_returns(returned)
            if record["core"] == "failed" and events["fail"] != 1:
                raise SystemExit(f"{self.name}: the hard decisions of a frame that the LDPC "
                                 "core failed pass BCH")
            for name in ("pass", "fail", "len_error", "dropped", "corrected"):
                add(f"bch_{name}", live * sure * events[name], live * events[name])
            if not output:
                continue
            words = [(beat["sof"] << 23) | (beat["eof"] << 22) | (beat["pass"] << 21)
                     | (beat["modcod"] << 16) | beat["data"] for beat in output]
            flags = 0 if sure else OPTIONAL
            self.dfr_frames.append(dict(words=words, flags=flags, symbols=len(record["iq"])))

            # the stream model and the frame model must agree
            expected = frx.expected_dfr(bits, modcod)
            if record["ret"] in ("normal", "stray") and \
                    [word & 0xFFFF for word in words] != expected["beats"]:
                raise SystemExit(f"{self.name}: BCH stream and frame models disagree")

        counts.update({name: list(value) for name, value in self.overrides.items()})
        self.counts = counts

    # files

    def write(self, cases):
        folder = cases / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()

        width = 20 * self.lanes
        digits = (width + 5) // 4
        sym = [f"{(valid << (width + 1)) | (sof << width) | iq:0{digits}x}"
               for valid, sof, iq in self.stream]

        llr, ret, llf = [], [], []
        for frame in self.llr_frames:
            llf.append(f"{frame['flags']:02x}{frame['delay']:04x}{len(ret):06x}"
                       f"{len(frame['ret']):04x}")
            llr += [f"{word:032x}" for word in frame["words"]]
            ret += [f"{word:06x}" for word in frame["ret"]]

        dfr, dff = [], []
        for frame in self.dfr_frames:
            dff.append(f"{frame['flags']:02x}{frame['symbols']:04x}{len(dfr):06x}"
                       f"{len(frame['words']):04x}")
            dfr += [f"{word:06x}" for word in frame["words"]]

        cnt = [f"{low:08x}{high:08x}" for low, high in (self.counts[n] for n in COUNTERS)]
        par = [f"{self.parameters[name]:08x}" for name in PARAMETERS]
        reg = [f"{role:02x}{(value() if callable(value) else value) & 0xFFFFFFFF:08x}"
               for role, value in self.reg_writes]

        # codeword bits of the frames whose signs are checked, 24 to a line as in llr.hex
        cwd = []
        for frame in self.llr_frames:
            if frame["flags"] & (SIGNS_RIGHT | SIGNS_WRONG):
                bits = frame["codeword"]
                cwd += [f"{sum(bits[24 * j + k] << k for k in range(24)):06x}"
                        for j in range(LLR_BEATS)]

        files = dict(sym=sym, llr=llr, ret=ret, dfr=dfr, llf=llf, dff=dff, cnt=cnt, par=par,
                     reg=reg)
        if cwd:
            files["cwd"] = cwd
        for name, lines in files.items():
            (folder / f"{name}.hex").write_text(HEADERS[self.lanes]
                                                + "".join(f"{line}\n" for line in lines))
        (folder / "len.hex").write_text(
            HEADERS[self.lanes] + "".join(f"{len(lines):08x}\n" for lines in files.values()))

        required = sum(1 for frame in self.dfr_frames if not frame["flags"] & OPTIONAL)
        print(f"{self.name}: {len(sym)} stream words, {len(self.llr_frames)} LLR frames, "
              f"{len(self.dfr_frames)} deframer frames ({required} required)")


# runs

def run_workload(lanes):
    # every valid MODCOD back to back at one symbol per cycle; 32APSK 8/9 twice in a row,
    # the shortest frame with the longest BCH code
    run = Run("workload", 101, lanes, frequency=2.0e-6)
    order = (1, 24, 12, 2, 18, 3, 25, 13, 4, 19, 5, 26, 14, 6, 20, 7, 27, 27, 15, 8, 21, 9,
             16, 22, 10)
    for modcod in order:
        run.frame(modcod, errors=int(run.rng.integers(0, c.BCH_T + 1)))
    return run


def run_backpressure(lanes):
    # ldpc_llr_ready is forced low from the cycle after frame 0's last symbol, before any LLR
    # of frame 0 can have left, until 1000 symbols into frame 2. Frame 0 holds one bank set
    # and frame 1 finds the other free. When frame 2's first data word is due, a few hundred
    # cycles after its header, frame 0's set is still being read, so the specification's
    # rule drops frame 2 whole. After the stall frames 0 and 1 need about 2 x 675 / 0.7 =
    # 1930 cycles of read-out, well inside the 4600 symbols left of frame 2 (8PSK), so
    # frame 3 finds a free set whichever set it is given. The stall is meant in cycles, so at
    # two lanes it ends 2000 symbols into frame 2, and frame 0's set is free again about 1000
    # cycles before frame 3 (32APSK) is due, which takes the set at the write pointer.
    run = Run("backpressure", 202, lanes)
    run.parameters.update(queue_depth=3, llr_ready_pct=70, dfr_ready_pct=60, hard_valid_pct=80)
    run.frame(25, errors=3)
    run.control(OP_STALL_ON)
    run.frame(19, errors=12)
    run.frame(13, llr="none", marks=[(run.cycles(1000), OP_STALL_OFF, 0)])
    run.count("drop_busy", 1)
    run.frame(27, errors=5)
    run.frame(21, errors=0)
    run.frame(24, errors=8)
    run.frame(14, errors=1)

    # At two lanes the deframer then refuses every beat while three frames come back. The
    # first waits in the BCH decoder's output, and STATUS must show BCH_BUSY alone. The second
    # takes the other buffer, and the third's return must wait at the LDPC port until the
    # first has left, so that no buffer is written while its frame is still being sent.
    if lanes == 2:
        with run.own_draws(2020):
            run.wait(6000)
            run.control(OP_DFR_STALL_ON)
            run.frame(27, errors=4)
            run.wait(4000)
            run.control(*run.status_mark(0x07, 0x04))
            run.wait(READ_HOLD)
            run.frame(26, errors=9)
            run.frame(25, errors=2)
            run.wait(5000)
            run.control(*run.status_mark(0x07, 0x04))
            run.wait(READ_HOLD)
            run.control(OP_DFR_STALL_OFF)
    return run


def run_bch_errors(lanes):
    # returns with 0, 1, 12 and 13 or more bit errors; gaps in the symbol input
    run = Run("bch_errors", 303, lanes)
    k_bch, n_bch = c.bch_sizes(24)
    spread = [0, n_bch - 1] + [int(p) for p in run.rng.choice(range(1, n_bch - 1), 10,
                                                                 replace=False)]
    parity = [int(p) for p in run.rng.choice(range(k_bch, n_bch), 12, replace=False)]
    run.frame(24, errors=0, gap_pct=8)
    run.frame(18, error_positions=[0], gap_pct=8)
    run.frame(24, error_positions=spread, gap_pct=8)
    run.frame(24, error_positions=parity, gap_pct=8)
    run.frame(27, errors=13, gap_pct=8)
    run.frame(26, errors=30, gap_pct=8)
    run.frame(1, errors=12, gap_pct=8)
    run.frame(12, errors=0, gap_pct=8)

    # The return of frame 8 waits until the LLRs of frame 9 are out, so the return of frame 9
    # follows it at once and its syndromes build up while Berlekamp-Massey works on frame 8.
    run.frame(27, errors=12, gap_pct=8, delay=4600 // lanes)
    run.frame(24, errors=5, gap_pct=8)

    # At two lanes the Chien search takes 16 positions a cycle, so a code ends on a whole
    # group or, where N_bch is not a multiple of 16, half way into one. 32APSK 8/9 (N_bch
    # 14400) ends on a whole group, whose last 12 bits are all in error, and must pass. The
    # return of a 32APSK 3/4 frame (N_bch 11880) has a locator root just past the end of the
    # code and must fail.
    if lanes == 2:
        n_bch = c.bch_sizes(27)[1]
        with run.own_draws(3030):
            run.frame(27, error_positions=list(range(n_bch - 12, n_bch)), gap_pct=8)
            run.frame(24, error_positions=root_past_code(run.rng, 24), gap_pct=8)
    return run


def root_past_code(rng, modcod):
    """Error positions of a return that lies within 12 errors of a codeword of the unshortened
    code, the twelfth error on the first position past N_bch, in the ignored half of the last
    beat.

    Position p stands for x^(N'-1-p), N' being N_bch padded to whole beats, so x^7 g(x) has
    its x^7 term on position N_bch when N' = N_bch + 8 and its other terms in the parity.
    Flipping those, and 11 more bits, leaves the 11 and position N_bch as the locator's roots.
    """
    k_bch, n_bch = c.bch_sizes(modcod)
    if bch.padded_length(n_bch) != n_bch + 8:
        raise SystemExit(f"MODCOD {modcod} fills its last beat")
    generator = bch.generator_polynomial()
    parity = [n_bch - k for k in range(1, bch.PARITY_BITS + 1) if generator >> k & 1]
    inside = [0] + sorted(int(p) for p in rng.choice(range(1, k_bch), 10, replace=False))

    # the error pattern alone gives the syndromes, so the zero codeword stands for any
    word = [0] * n_bch
    for position in parity + inside:
        word[position] ^= 1
    locator, length = bch.berlekamp_massey(bch.odd_syndromes(word))
    roots = bch.search(bch.scaled_locator(locator, n_bch), n_bch + 8)
    if length != c.BCH_T or roots != inside + [n_bch] or bch.decode(word, modcod)["pass"]:
        raise SystemExit(f"MODCOD {modcod}: the locator has no root just past the code")
    return parity + inside


def run_bist(lanes):
    # Frame 0's return stops halfway, and bist_en rises 120 symbols into frame 2 (its header
    # is decoded by then) once frame 1's LLRs are partly out. So BIST entry finds a return,
    # an LLR read-out and a frame in the front end, and none of frames 0 to 2 may reach the
    # deframer. Frame 3 streams during BIST and is never seen. bist_en falls 2 cycles before
    # frame 4, whose sym_sof is then sampled at the third edge after the first edge that
    # samples bist_en low, the earliest at which traffic restarts. Frames 4 and 5 must decode.
    run = Run("bist", 404, lanes, noisy=False)
    last = c.frame_symbols(c.APSK32) - run.cycles(2)
    run.frame(24, errors=4, hold=True, dfr="none")
    run.frame(26, errors=2, llr="optional", dfr="none")
    run.frame(25, llr="none", marks=[(120, OP_BIST_ON, WAIT_RETURN | WAIT_LLR)])
    run.frame(27, llr="none", counted=False, marks=[(last, OP_BIST_OFF, 0)])
    run.frame(19, errors=6, fresh_check=True)
    run.frame(24, errors=12)

    # the rest of the held return is dropped after BIST; frames 0, 1 and 2 are aborted in
    # the units that hold them, frame 2 maybe in the deinterleaver as well
    run.count("bch_dropped", 1)
    run.count("aborted", 3, 4)
    return run


def run_returns(lanes):
    # Truncated, long, missing and start-less LDPC returns, each followed by good frames.
    # ldpc_llr_ready also stalls for 8 to 15 cycles in every 101, so the read-out restarts
    # after stalls of even and odd length.
    run = Run("returns", 505, lanes)
    run.parameters.update(stall_period=101, stall_cycles=LONG_STALL)
    run.frame(24, errors=2)
    run.frame(25, errors=3, ret="truncated")
    run.frame(26, errors=1)
    run.frame(24, errors=0, ret="long")
    run.frame(27, errors=4)
    run.frame(25, errors=5, ret="none")
    run.frame(26, errors=6, ret="stray")
    run.frame(24, errors=12)
    return run


def run_rejects(lanes):
    # One header of every rejected kind, each followed by a frame that must decode. The
    # front end drops a rejected frame and waits for the next sym_sof, so each rejected frame
    # is cut to 5 slots to keep the case small.
    run = Run("rejects", 606, lanes)
    headers = ((0, 3), (11, 3), (17, 3), (23, 3), (28, 3), (29, 3), (31, 3), (20, 1),
               (26, 2), (30, 0))
    valid = (24, 18, 25, 13, 26, 19, 27, 20, 24, 21)
    for (pls_modcod, pls_type), modcod in zip(headers, valid):
        run.frame(24, pls_modcod=pls_modcod, pls_type=pls_type, keep=540)
        run.frame(modcod, errors=int(run.rng.integers(0, 5)))

    # at two lanes a frame whose header symbol 0 is on lane 1 is read one symbol early; the
    # model rejects the header it then reads, and the next frame is back on lane 0
    if lanes == 2:
        run.frame(24, keep=540, lane=1)
        run.frame(27, errors=3)
    return run


def run_resets(lanes):
    # Frame 0's return stops halfway, and sym_rst_n falls 120 symbols into frame 2 once frame
    # 1's LLRs are partly out, so the reset cuts a return, an LLR read-out and a frame in the
    # front end. Frame 3 starts in the first cycle after the reset ends, when the RX_ENABLE
    # copy is still 0, so the front end must skip it. The rest of frame 0's return must be
    # dropped and counted. cfg_rst_n then pulses during frame 4 and must not disturb any
    # frame. The counters start from 0 at the sym_clk reset.
    run = Run("resets", 707, lanes, noisy=False)
    run.frame(24, errors=3, hold=True, dfr="none")
    run.frame(25, errors=4, llr="optional", dfr="none")
    run.frame(26, llr="none", keep=120)
    run.sym_reset(wait=WAIT_RETURN | WAIT_LLR)
    run.frame(24, counted=False)
    run.frame(27, errors=7, fresh_check=True, marks=[(1200, *run.cfg_reset_mark(6))])
    run.frame(19, errors=12)
    run.frame(12, errors=0)
    run.count("bch_dropped", 1)
    return run


def run_control(lanes):
    # RX_ENABLE off for one frame, a changed LLR shift for two frames, and a frame cut short
    # by the next sym_sof
    run = Run("control", 808, lanes, noisy=False)
    shifts = {mod: value + 1 for mod, value in c.LLR_SHIFT_DEFAULT.items()}
    run.frame(24, errors=1)
    run.reg_write(ROLE_RX_ENABLE, 0)
    run.frame(25, llr="none", counted=False)
    run.reg_write(ROLE_RX_ENABLE, 1)
    run.frame(18, errors=2, fresh_check=True)
    run.reg_write(ROLE_LLR_SHIFT, shift_register(shifts))
    run.frame(26, errors=3)
    run.frame(13, errors=4)
    run.reg_write(ROLE_LLR_SHIFT, shift_register(c.LLR_SHIFT_DEFAULT))
    run.frame(24, keep=1700)
    run.frame(24, errors=3, fresh_check=True)
    run.frame(12, errors=0)

    # Headers misread as another valid MODCOD. A 32APSK frame whose header says QPSK 1/2 is
    # cut by the next sym_sof after 3402 of the 8370 symbols it promises, so it is dropped
    # and counted as truncated. A QPSK frame whose header says 32APSK 5/6 ends after 3402
    # symbols, whose LLRs are the model's, and the other 4968 are ignored. The pilot blocks
    # fall at the same places in both, so the tracking sees real pilots.
    run.frame(25, pls_modcod=4)
    run.frame(27, errors=6, fresh_check=True)
    run.frame(5, pls_modcod=26, errors=2)
    run.frame(19, errors=5, fresh_check=True)
    run.frame(24, errors=1)

    # Scrambling. Gold code 4711 is written with RX_ENABLE at 0 and the units idle. BYPASS is
    # set between frames with the stream held, and the default is written beside the stream
    # 1500 symbols into a bypassed frame, which keeps the setting taken with its header.
    run.reg_write(ROLE_SCRAMBLE, scrambler.root_from_code(4711))
    run.frame(25, errors=7)
    run.frame(19, errors=2)
    run.reg_set(ROLE_SCRAMBLE, SCRAMBLE_BYPASS | scrambler.root_from_code(4711))
    run.frame(26, errors=4)
    run.frame(20, errors=9, marks=[(1500, *run.scramble_mark(c.SCRAMBLE_ROOT_DEFAULT))])
    run.frame(24, errors=3)
    run.frame(14, errors=0)

    # A QPSK frame sent under Gold code 4711 with the receiver back at the default. Its header
    # decodes, its data and pilots are descrambled with the wrong sequence, and the LDPC core
    # fails it. The frames after it must decode, the first one from the frequency word that
    # the wrong pilots left.
    run.frame(5, root=scrambler.root_from_code(4711), core="failed")
    run.frame(6, errors=8, check_signs=True)
    run.frame(19, errors=11, check_signs=True)
    return run


def run_reset_config(lanes):
    # Non-default LLR_SHIFT and SCRAMBLE, and CONTROL written, before sym_rst_n alone cuts a
    # held return, an LLR read-out and a frame in the front end, as in resets. The frame that
    # starts as the domain leaves reset is skipped, and the frames after it must come out
    # with the programmed settings. A second sym_rst_n with RX_ENABLE at 0 must leave it at 0,
    # so a frame that starts well after the reset is skipped too. cfg_rst_n alone then comes
    # with the stream held while the last frame's LLRs and return are in flight, and the
    # frames after it are sent with the default root and decoded with the default shift.
    run = Run("reset_config", 1010, lanes, noisy=False)
    shifts = {c.QPSK: 12, c.PSK8: 12, c.APSK16: 10, c.APSK32: 11}
    run.reg_write(ROLE_LLR_SHIFT, shift_register(shifts))
    run.reg_write(ROLE_SCRAMBLE, scrambler.root_from_code(90001))
    run.reg_write(ROLE_RX_ENABLE, 1)
    run.frame(24, errors=3)
    run.frame(26, errors=4, hold=True, dfr="none")
    run.frame(19, errors=2, llr="optional", dfr="none")
    run.frame(25, llr="none", keep=120)
    run.sym_reset(wait=WAIT_RETURN | WAIT_LLR)
    run.frame(24, counted=False)
    run.frame(27, errors=7, fresh_check=True)
    run.frame(12, errors=12)

    run.wait(6000)
    run.reg_write(ROLE_RX_ENABLE, 0)
    run.sym_reset()
    run.wait(400)
    run.frame(25, llr="none", counted=False)
    run.reg_write(ROLE_RX_ENABLE, 1)
    run.frame(18, errors=5, fresh_check=True)

    run.wait(300)
    run.cfg_reset(6)
    run.frame(26, errors=6)
    run.frame(13, errors=1)
    return run


def run_registers(lanes):
    # reset values and access rules (in the bench), then one frame with STATUS read while
    # the frame is in the front end
    run = Run("registers", 909, lanes, noisy=False)
    run.wait(64)
    run.frame(24, errors=5, marks=[(1500, *run.status_mark(0x11, 0x11))])
    return run


def run_frequency(lanes):
    # 32APSK 8/9 at -5e-5 cycles per symbol, beyond the first frame's tolerance and within
    # that of later frames: the first frame after reset has wrong LLR signs, and the second
    # has learned the offset. FREQUENCY is read before the first frame and after every frame,
    # with the stream held while the read is out, and reads the word sign-extended.
    run = Run("frequency", 1212, lanes, frequency=-5e-5, noisy=False)
    word = frequency_word(-5e-5)
    run.frequency_check()
    run.frame(27, errors=2, signs="wrong")
    run.frequency_check()
    run.frame(27, errors=3, signs="right")
    run.frequency_check()

    # A seed written 1000 symbols into a frame leaves that frame alone and is loaded by the
    # next frame only. Of two writes in one frame the second is loaded, with bits 31 to 24
    # ignored.
    run.frame(19, errors=3, marks=[(1000, *run.frequency_mark(-600))], unlike_seed=-600)
    run.frequency_check()
    run.frame(13, errors=1)
    run.frequency_check()
    run.frame(24, errors=4, unlike_seed=-600)
    run.frequency_check()
    run.frame(26, errors=0, marks=[(600, *run.frequency_mark(-1000)),
                                   (2000, *run.frequency_mark(0x5A00_0000 | (-1100 & 0xFFFFFF)))])
    run.frequency_check()
    run.frame(18, errors=5, unlike_seed=-1000)
    run.frequency_check()

    # a seed written between frames waits through a frame that is not taken
    run.frequency_set(word + 150)
    run.reg_write(ROLE_RX_ENABLE, 0)
    run.frame(27, llr="none", counted=False)
    run.frequency_check()
    run.reg_write(ROLE_RX_ENABLE, 1)
    run.frame(25, errors=6)
    run.frequency_check()
    run.frame(20, errors=1)
    run.frequency_check()

    # after sym_rst_n the seed round(f * 2^24) is written before the first frame, which
    # then decodes
    run.wait(8000)
    run.sym_reset()
    run.frequency_set(word)
    run.frame(27, errors=1, signs="right")
    run.frequency_check()
    return run


def run_frequency_resets(lanes):
    # Each reset alone in mid-traffic, twice, with a FREQUENCY access in the first cfg_clk
    # cycle in which the register port takes one: a read and then a write at sym_rst_n, a read
    # and then a write held over the release of cfg_rst_n. After sym_rst_n the frame that
    # starts as the domain leaves reset is skipped, and the next one loads the last SEED
    # written, once. cfg_rst_n comes 300 symbols into a frame. The first time a write at
    # symbol 100 has its load pending, which the reset drops, and the read returns the word
    # of that frame. SEED is 0 after it, so the frame after the second sym_rst_n starts from 0.
    # At two lanes the stream is held before each frame whose LLRs a sym_rst_n cuts, so the
    # frame before it has left the deframer port, as it has at one lane.
    run = Run("frequency_resets", 1313, lanes, frequency=3e-5, noisy=False)
    run.frequency_set(frequency_word(3e-5))
    run.frame(19, errors=2)
    run.frequency_check()

    run.frame_time(25)
    run.frame(25, errors=3, llr="optional", dfr="none")
    run.frame(24, llr="none", keep=120)
    run.sym_reset(wait=WAIT_LLR, release=("read", None))
    run.frame(24, counted=False)
    run.frame(27, errors=4)
    run.frequency_check()
    run.frame(18, errors=5, unlike_seed=frequency_word(3e-5))
    run.frequency_check()

    run.frame(25, errors=1, marks=[(100, *run.frequency_mark(200)),
                                   *run.cfg_reset_marks(300, 6, ("read", None))])
    run.frequency_check()
    run.frame(26, errors=2, unlike_seed=200)
    run.frequency_check()

    run.frame_time(24)
    run.frame(24, errors=3, llr="optional", dfr="none")
    run.frame(25, llr="none", keep=120)
    run.sym_reset(wait=WAIT_LLR)
    run.frame(26, counted=False)
    run.frame(19, errors=4, unlike_seed=200)
    run.frequency_check()

    run.frame(27, errors=5, marks=run.cfg_reset_marks(300, 6, ("write", 350)))
    run.frequency_check()
    run.frame(26, errors=6)
    run.frequency_check()

    run.frame_time(24)
    run.frame(24, errors=1, llr="optional", dfr="none")
    run.frame(25, llr="none", keep=120)
    run.sym_reset(wait=WAIT_LLR, release=("write", 620))
    run.frame(24, counted=False)
    run.frame(27, errors=7)
    run.frequency_check()
    run.frame(19, errors=8, unlike_seed=620)
    run.frequency_check()
    return run


def run_frequency_rounds(lanes):
    # A round held across sym_rst_n with a newer write behind it. One seed is written just
    # before sym_rst_n cuts a frame, so the round that waits over the reset carries it, and a
    # newer one during the reset. The frame that starts as the domain leaves reset is skipped,
    # and the next one starts from the newer seed, that of the last round to arrive, and loads
    # it once. At two lanes the stream is held before the frame whose LLRs the reset cuts, as
    # in frequency_resets.
    run = Run("frequency_rounds", 1414, lanes, frequency=-4e-5, noisy=False)
    held = -300
    newer = frequency_word(-4e-5) - 9
    run.frame(24, errors=2)
    run.frequency_check()
    run.frame_time(25)
    run.frame(25, errors=3, llr="optional", dfr="none")
    run.frame(24, llr="none", keep=120, marks=[(100, *run.frequency_mark(held))])
    run.sym_reset(cycles=200, wait=WAIT_LLR, during=newer)
    run.frame(26, counted=False)
    run.frame(27, errors=4, unlike_seed=held, marks=[run.start_word_mark(600, seed=newer)])
    run.frequency_check()
    run.frame(19, errors=5, unlike_seed=newer)
    run.frequency_check()

    # cfg_rst_n 1, 2 and 3 edges after the acknowledge of a FREQUENCY write, so that the reset
    # meets the round that carries the write at different points of its crossing. The next
    # frame must load no seed and keeps the word of the frame before, and a write after the
    # resets is loaded by the frame after it.
    run.frame(20, errors=1, marks=[run.round_reset_mark(300, 150, 1),
                                   run.round_reset_mark(1200, -1200, 2),
                                   run.round_reset_mark(2100, 400, 3),
                                   run.frequency_read_mark(2400)])
    run.frequency_check()
    run.frame(21, errors=2, unlike_seed=400, marks=[run.start_word_mark(600),
                                                    (1000, *run.frequency_mark(-660))])
    run.frequency_check()
    run.frame(25, errors=3, marks=[run.start_word_mark(600, seed=-660)])
    run.frequency_check()
    return run


def run_llr_ready(lanes):
    # Back-to-back 32APSK frames, the shortest, with ldpc_llr_ready high at random in 70% of
    # the cycles. At two lanes the core then takes 1.4 times the beats that the stream needs,
    # and no frame may be dropped.
    run = Run("llr_ready", 1515, lanes)
    run.parameters.update(queue_depth=3, llr_ready_pct=70)
    for modcod in (24, 25, 26, 27, 27, 26, 25, 24):
        run.frame(modcod, errors=int(run.rng.integers(0, c.BCH_T + 1)))
    return run


RUNS = dict(workload=run_workload, backpressure=run_backpressure, bch_errors=run_bch_errors,
            bist=run_bist, returns=run_returns, rejects=run_rejects, resets=run_resets,
            control=run_control, registers=run_registers, reset_config=run_reset_config,
            frequency=run_frequency, frequency_resets=run_frequency_resets,
            frequency_rounds=run_frequency_rounds)

# runs made only at two lanes
RUNS_X2 = dict(llr_ready=run_llr_ready)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help=f"runs to write (default all: {', '.join(RUNS)}, "
                        f"and at two lanes {', '.join(RUNS_X2)})")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1,
                        help="symbols per cycle: 1 for frx, 2 for frx_x2, whose stream words "
                        "carry lane 0 in iq[19:0] and lane 1 in iq[39:20] (default 1)")
    parser.add_argument("--out", type=pathlib.Path,
                        help="folder of the runs' folders (default tests/cases, or tests/cases_x2 "
                        "at two lanes)")
    arguments = parser.parse_args()
    runs = dict(RUNS, **RUNS_X2) if arguments.lanes == 2 else RUNS
    cases = arguments.out or CASES[arguments.lanes]
    for name in arguments.runs or runs:
        if name not in runs:
            parser.error(f"no run {name} at {arguments.lanes} lanes")
        run = runs[name](arguments.lanes)
        run.build()
        run.write(cases)


if __name__ == "__main__":
    main()
