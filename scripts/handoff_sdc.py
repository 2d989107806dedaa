#!/usr/bin/env python3
"""Write a mode's constraints for the chip with the mean clock arrivals of the routed layout as numbers.

The project's constraints count port budgets from at_mean_arrival, which only the sign-off command
defines: the clock arrival at the register nearest the mean, late for -max and early for -min delays.
Each use becomes a plain -clock with that arrival added to the delay (inputs) or taken from it
(outputs). Arrivals differ between corners, so each corner gets a file of its own. Values that the project's
constraints take from the environment (the grade's symbol clock period) are written in as numbers,
so each grade gets a file of its own as well.
"""
import argparse
import re
import sys
from pathlib import Path

ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+)( -max| -min)? (.*)$")
SOURCE = re.compile(r"^source\s+\S*/signoff/sdc\.tcl$")
ENVIRONMENT = re.compile(r"\$(?:::)?env\((\w+)\)")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$", "env(")


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            clock, mean, early, late, _ = line.split()
            arrivals[clock] = {"mean": float(mean), "-min": float(early), "-max": float(late)}
    return arrivals


def split_delay(text):
    """The delay argument and the rest of the line: a number, a variable or one bracketed command."""
    if text.startswith("["):
        depth = 0
        for index, char in enumerate(text):
            depth += {"[": 1, "]": -1}.get(char, 0)
            if depth == 0:
                return text[: index + 1], text[index + 1 :]
        raise ValueError(f"unbalanced bracket in {text!r}")
    delay, _, rest = text.partition(" ")
    return delay, " " + rest


def shifted(delay, variable, sign):
    if re.fullmatch(r"0(\.0*)?", delay):
        return f"${variable}" if sign == "+" else f"[expr {{-${variable}}}]"
    if delay.startswith("[expr {") and delay.endswith("}]"):
        delay = "(" + delay[len("[expr {") : -2] + ")"
    return f"[expr {{{delay} {sign} ${variable}}}]"


def fixed(line, number, values):
    def value(match):
        if match.group(1) not in values:
            raise ValueError(f"line {number}: no value given for {match.group(0)} (--set {match.group(1)}=VALUE)")
        return values[match.group(1)]
    return ENVIRONMENT.sub(value, line)


def convert(lines, corner, arrivals, source_name, routed_name, values, grade):
    clocks = {}
    out = [
        f"# generated from {source_name} by scripts/handoff_sdc.py, with the {corner} corner's clock arrivals of {routed_name}",
    ]
    if values:
        settings = ", ".join(f"{name} = {value}" for name, value in sorted(values.items()))
        out.append(f"# for the {grade} grade, {settings}")
    out.append("")
    skip_blank = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if SOURCE.match(text):
            skip_blank = True
            continue
        if skip_blank and not text:
            skip_blank = False
            continue
        skip_blank = False

        # a value from the environment is this grade's number, so the comment on where it comes from is dropped
        if ENVIRONMENT.search(line):
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            line = fixed(line, number, values)
            text = line.strip()

        match = ARRIVAL.match(text)
        if match:
            variable, clock = match.groups()
            clocks[variable] = clock
            if len(clocks) == 1:
                out.append("# the arrivals below are those of the routed clock tree, so its clocks are propagated")
                out.append("set_propagated_clock [all_clocks]")
                out.append("")
                out.append(f"# clock arrival in ns at the {corner} corner, at the register nearest the mean arrival")
                out.append("# of all registers, early for the -min delays and late for the -max delays")
            for side, word in (("-min", "early"), ("-max", "late")):
                out.append(f"set {variable}_{word} {arrivals[clock][side]:.4f}")
            continue

        match = DELAY.match(text)
        if match:
            command, variable, side, rest = match.groups()
            if side is None:
                raise ValueError(f"line {number}: give -max and -min apart, since they count from different arrivals")
            if variable not in clocks:
                raise ValueError(f"line {number}: ${variable} was not set from at_mean_arrival")
            delay, targets = split_delay(rest)
            sign = "+" if command == "set_input_delay" else "-"
            indent = line[: len(line) - len(line.lstrip())]
            word = "late" if side == " -max" else "early"
            out.append(f"{indent}{command} -clock {clocks[variable]}{side} "
                       f"{shifted(delay, f'{variable}_{word}', sign)}{targets}")
            continue

        for word in HELPER_WORDS:
            if word in line:
                raise ValueError(f"line {number}: {word!r} is left in {text!r}")
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints")
    parser.add_argument("arrivals", help="CORNER=FILE, with one line a clock as flow/arrivals.tcl writes it")
    parser.add_argument("--routed", required=True, help="routed database named in the first line")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="value of an environment variable that the constraints read")
    parser.add_argument("--grade", default="", help="grade named in the heading when values are set")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    values = {}
    for setting in args.set:
        name, equals, value = setting.partition("=")
        if not equals or not re.fullmatch(r"[0-9.]+", value):
            sys.exit(f"handoff_sdc: --set {setting}: give NAME=NUMBER")
        values[name] = value

    corner, _, path = args.arrivals.partition("=")
    source = Path(args.constraints)
    try:
        lines = convert(source.read_text().splitlines(), corner, read_arrivals(path), args.constraints, args.routed,
                        values, args.grade)
    except (ValueError, KeyError) as error:
        sys.exit(f"handoff_sdc: {args.constraints}: {error}")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
