#!/usr/bin/env python3
"""Write the signal pins of a routed DEF, or of a LEF summary, as a table of layers and rectangles for the floorplan."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    units = None
    statements = []
    statement = None
    in_pins = False
    with open(path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            if line.lstrip().startswith("- "):
                statement = line.strip()
            elif statement is not None:
                statement += " " + line.strip()
            if statement is not None and statement.endswith(";"):
                statements.append(statement)
                statement = None
    if units is None or not statements:
        raise SystemExit(f"pin_table: {path} has no units or no PINS section")

    pins = []
    for statement in statements:
        name = PIN.match(statement).group(1)
        if "+ SPECIAL" in statement:
            continue
        shapes = SHAPE.findall(statement)
        placement = PLACEMENT.search(statement)
        if len(shapes) != 1 or not placement:
            raise SystemExit(f"pin_table: pin {name} has {len(shapes)} shapes or no placement")
        layer, x1, y1, x2, y2 = shapes[0]
        _, x, y, orientation = placement.groups()
        if orientation != "N":
            raise SystemExit(f"pin_table: pin {name} is placed {orientation}, only N is read")
        box = [int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)]
        pins.append((name, layer, [value / units for value in box]))
    return pins


def read_summary(path):
    pins = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0] != "pin" or fields[1] in ("VDD", "VSS"):
                continue
            if len(fields) != 8:
                raise SystemExit(f"pin_table: unreadable line in {path}: {line.strip()}")
            pins.append((fields[1], fields[3], [float(value) for value in fields[4:8]]))
    if not pins:
        raise SystemExit(f"pin_table: {path} has no signal pins")
    names = [name for name, _, _ in pins]
    if len(set(names)) != len(names):
        raise SystemExit(f"pin_table: {path} gives a pin more than one shape")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a routed DEF, or a LEF summary written by scripts/lef_compare.py --summarize")
    parser.add_argument("--summary", action="store_true", help="read a LEF summary, whose origin is the die's")
    parser.add_argument("--source", required=True, help="the release and run that wrote the DEF, for the header")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    pins = read_summary(options.def_file) if options.summary else read_pins(options.def_file)
    kind = "the LEF summary" if options.summary else "the routed DEF"
    with open(options.output, "w") as target:
        target.write(f"# written by scripts/pin_table.py from {kind} of {options.source}\n")
        target.write("# pin layer x1 y1 x2 y2 (um)\n")
        for name, layer, box in pins:
            target.write(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in box) + "\n")
    print(f"pin_table: {len(pins)} signal pins")


if __name__ == "__main__":
    sys.exit(main())
