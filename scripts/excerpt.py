#!/usr/bin/env python3
"""Writes the sign-off and timing excerpts of runs/ from a run's sign-off logs and reports."""

import argparse
import json
import os

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PICKED = ("setup/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C", "hold/shift/fast_1p32V_m40C",
          "recovery/func/slow_1p08V_125C", "removal/func/fast_1p32V_m40C")


def slack(text):
    return float(text.split(" ns", 1)[0])


def timing_lines(name, report, period):
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    clocks = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    lines = [f"Worst slack by mode and corner, {name} (sym_clk {period} ns, ns)", "",
             f"{'mode':<7}{'corner':<24}{'setup':>9}{'hold':>10}"]
    for mode in MODES:
        for corner in CORNERS:
            setup = slack(items[f"setup/{mode}/{corner}"])
            hold = slack(items[f"hold/{mode}/{corner}"])
            lines.append(f"{mode:<7}{corner:<24}{setup:>9.3f}{hold:>10.3f}")
    lines += ["", "sym_clk port skew at the slow corner: " + clocks["port_skew/func/slow_1p08V_125C/sym_clk"]]
    lines += [f"{name} {key}: {items[key]}" for key in PICKED]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-header", required=True)
    parser.add_argument("--timing-header", required=True)
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--timing-out", required=True)
    parser.add_argument("runs", nargs="+", help="NAME:LOG:REPORT")
    args = parser.parse_args()

    signoff = [args.signoff_header]
    timing = [args.timing_header]
    for run in args.runs:
        name, log, report_path = run.split(":")
        with open(log) as handle:
            body = handle.read().splitlines()
        if not body or not body[0].startswith("signoff ") or not body[-1].startswith("SIGNOFF "):
            raise SystemExit(f"excerpt: {log} is not a whole sign-off log")
        with open(report_path) as handle:
            report = json.load(handle)
        signoff += ["", f"{name}:", ""] + body[1:]
        timing += [""] + timing_lines(name, report, report["figures"]["period_ns"])
    for path, lines in ((args.signoff_out, signoff), (args.timing_out, timing)):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
