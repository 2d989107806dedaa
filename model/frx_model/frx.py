import importlib

from .constants import FRAME_BITS


def _unit(name):
    return importlib.import_module(f"{__package__}.{name}")


def llr_from_beats(beats):
    llrs = []
    for beat in beats:
        for k in range(24):
            value = (beat >> (5 * k)) & 0x1F
            llrs.append(value - 32 if value & 0x10 else value)
    return llrs


def expected_llr(frames_iq, llr_shift=None, take=None, scramble=None, seeds=None):
    frontend = _unit("frontend")
    lane = _unit("lane")
    dint = _unit("dint")
    options = {} if llr_shift is None else {"llr_shift": llr_shift}
    frames = frontend.run_frontend(frames_iq, take=take, scramble=scramble, seeds=seeds)

    results = []
    for frame in frames:
        truncated = frame.get("truncated", False)
        result = {"accepted": frame["accepted"], "reject_cause": frame["reject_cause"],
                  "modcod": frame["modcod"], "truncated": truncated,
                  "taken": frame.get("taken", True), "seed": frame["seed"],
                  "frequency": frame["frequency"], "beats": []}

        # a truncated frame never reaches the lanes
        if frame["accepted"] and not truncated:
            modcod = frame["modcod"]
            rows = [lane.demap(i, q, zr, zi, modcod, **options)
                    for (i, q), (zr, zi) in zip(frame["data"], frame["rot"])]
            if len(frame["rot"]) != len(frame["data"]) or sum(map(len, rows)) != FRAME_BITS:
                raise ValueError(f"accepted frame with {len(rows)} data symbols")
            result["beats"] = dint.ldpc_beats(dint.deinterleave(rows, modcod))
        results.append(result)
    return results


def expected_dfr(bits, modcod):
    bch = _unit("bch")
    decoded = bch.decode(bits, modcod)
    return {"beats": bch.dfr_beats(decoded["info"]), "pass": decoded["pass"],
            "corrected": decoded["corrected"]}
