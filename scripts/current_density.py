#!/usr/bin/env python3
"""Hold the supply grid's segment and via currents from the sign-off drop check to the kit's current-density rules."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

# the limits are those of the SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current
# Densities, for 11 years at 105 C (Attachment A, condition A.v). A metal line up to the narrow width
# may carry the fixed current, a wider one the density times its width. Minimum widths are from the
# SG13G2 Layout Rules (Rev. 0.4), rules M1.a, Mn.a and TM1.a.
# The kit gives no figure for 125 C, so the slow corner is held to the 105 C figures as they stand.
METAL_RULES = {
    # layer: minimum width um, narrow up to um, narrow current mA, density mA/um
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.6, 2.0),
    "Metal3": (0.20, 0.30, 0.6, 2.0),
    "Metal4": (0.20, 0.30, 0.6, 2.0),
    "Metal5": (0.20, 0.30, 0.6, 2.0),
    "TopMetal1": (1.64, 0.0, 0.0, 15.0),
}

# the same section rates vias per cut, in mA
VIA_RULES = {
    ("Metal1", "Metal2"): ("Via1", 0.4),
    ("Metal2", "Metal3"): ("Via2", 0.4),
    ("Metal3", "Metal4"): ("Via3", 0.4),
    ("Metal4", "Metal5"): ("Via4", 0.4),
    ("Metal5", "TopMetal1"): ("TopVia1", 1.4),
}

LAYER_ORDER = list(METAL_RULES)
BUCKET = 10000
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def metal_limit(layer, width):
    minimum, narrow, narrow_current, density = METAL_RULES[layer]
    if width < minimum - 1e-6:
        raise InputError(f"a {layer} shape of {width:.3f} um is narrower than the kit's minimum of {minimum} um")
    if width <= narrow + 1e-6:
        return narrow_current
    return density * width


def via_shapes(name, text):
    """Metal rectangles of a DEF via about its origin, by layer."""
    fields = text.split("+")
    rule = {}
    rects = {}
    for field in fields[1:]:
        words = field.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "RECT":
            numbers = [int(value) for value in re.findall(r"-?\d+", field)]
            x0, y0, x1, y1 = numbers[-4:]
            rects.setdefault(words[1], []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[keyword] = words[1:]
        else:
            raise InputError(f"via {name}: cannot read '+ {' '.join(words)}'")
    if "VIARULE" not in rule:
        return rects

    # generated via: a cut array with its enclosures
    try:
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        bottom, _, top = rule["LAYERS"]
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in rule.get("OFFSET", ["0"] * 4)]
    except (KeyError, ValueError) as error:
        raise InputError(f"via {name}: cannot read its rule ({error})")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects[bottom] = [(origin_x + offset[0] - half_x - bottom_x, origin_y + offset[1] - half_y - bottom_y,
                      origin_x + offset[0] + half_x + bottom_x, origin_y + offset[1] + half_y + bottom_y)]
    rects[top] = [(origin_x + offset[2] - half_x - top_x, origin_y + offset[3] - half_y - top_y,
                   origin_x + offset[2] + half_x + top_x, origin_y + offset[3] + half_y + top_y)]
    return rects


def read_def(path, nets):
    """Rectangles of the nets' special wiring and vias, by net and layer, in database units."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if words:
            vias[words[1]] = via_shapes(words[1], entry.split(None, 2)[2] if len(words) > 2 else "")

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS section")
    shapes = {net: {} for net in nets}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[1] not in shapes:
            continue
        read_wiring(tokens, shapes[tokens[1]], vias, path)
    for net, layers in shapes.items():
        if not layers:
            raise InputError(f"{path}: no special wiring of {net}")
    return int(units.group(1)), shapes


def read_wiring(tokens, layers, vias, path):
    net = tokens[1]
    position = 2
    in_wire = False
    layer = None
    width = 0
    points = []

    def add(name, rect):
        layers.setdefault(name, []).append(rect)

    def end_wire():
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if width == 0:
                continue
            if x0 != x1 and y0 != y1:
                raise InputError(f"{path}: {net} has a diagonal {layer} wire")
            half = width / 2
            if y0 == y1:
                add(layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                add(layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        points.clear()

    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                end_wire()
                in_wire = True
                position += 2 if keyword != "SHIELD" else 3
                layer, width = tokens[position], int(tokens[position + 1])
                position += 2
                continue
            if in_wire and keyword in ("SHAPE", "MASK"):
                position += 3
                continue
            end_wire()
            in_wire = False
            if keyword == "RECT":
                numbers = [int(value) for value in tokens[position + 3:position + 11] if value not in "()"]
                x0, y0, x1, y1 = numbers
                add(tokens[position + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                position += 11
                continue
            if keyword in ("POLYGON", "VIA", "STYLE"):
                raise InputError(f"{path}: {net} has '+ {keyword}', which this check does not read")
            position += 2
            continue
        if not in_wire:
            position += 1
            continue
        if token == "NEW":
            end_wire()
            layer, width = tokens[position + 1], int(tokens[position + 2])
            position += 3
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            previous = points[-1] if points else None
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = close + 1
        else:
            if token not in vias:
                raise InputError(f"{path}: {net} places via {token}, which the DEF does not define")
            if position + 1 < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[position + 1]):
                if tokens[position + 1] != "N":
                    raise InputError(f"{path}: {net} places via {token} turned {tokens[position + 1]}")
                position += 1
            x, y = points[-1]
            for name, rects in vias[token].items():
                for x0, y0, x1, y1 in rects:
                    add(name, (x + x0, y + y0, x + x1, y + y1))
            position += 1
    end_wire()


class ShapeIndex:
    def __init__(self, layers):
        self.buckets = {}
        for layer, rects in layers.items():
            grid = self.buckets.setdefault(layer, {})
            for rect in rects:
                for bx in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
                    for by in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                        grid.setdefault((bx, by), []).append(rect)

    def containing(self, layer, x, y):
        rects = self.buckets.get(layer, {}).get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
        return [r for r in rects if r[0] - 1 <= x <= r[2] + 1 and r[1] - 1 <= y <= r[3] + 1]


def segment_width(index, layer, start, end):
    """Width across the segment of the widest shape holding both ends, else of the narrower end's shape."""
    across = 1 if start[1] == end[1] else 0
    first = index.containing(layer, *start)
    second = index.containing(layer, *end)
    both = [r for r in first if r in second]
    if both:
        return max(r[across + 2] - r[across] for r in both)
    if first and second:
        return min(max(r[across + 2] - r[across] for r in rects) for rects in (first, second))
    return None


def check_file(path, net, index, units, worst, counts):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layers = (row[0], row[3])
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6])) * 1000.0
                if not all(math.isfinite(value) for value in (*start, *end, current)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise InputError(f"{path}:{number}: cannot read the line ({error})")
            for layer in layers:
                if layer not in METAL_RULES:
                    raise InputError(f"{path}:{number}: layer {layer} has no rule")
            location = f"({row[1]}, {row[2]})"

            if layers[0] != layers[1]:
                pair = tuple(sorted(layers, key=LAYER_ORDER.index))
                if pair not in VIA_RULES:
                    raise InputError(f"{path}:{number}: no via joins {pair[0]} and {pair[1]}")
                # the solver lumps the cuts of an array that meet the same two nodes into one resistor,
                # so each resistor's current is taken as one cut's. That bounds every cut it stands for.
                cut, limit = VIA_RULES[pair]
                record(worst, counts, (cut, "via"), net, current, None, current, limit, location)
                continue

            layer = layers[0]
            width = None
            if start != end and (start[0] == end[0] or start[1] == end[1]):
                width = segment_width(index, layer, start, end)
            if width is None:
                # the solver also joins each cell or macro pin to the grid, and nodes across a wide
                # shape, by resistors that follow no one wire of the DEF. These are held to the
                # layer's narrowest line.
                minimum = METAL_RULES[layer][0]
                record(worst, counts, (layer, "joint"), net, current, minimum, current / minimum,
                       metal_limit(layer, minimum), location)
                continue
            width /= units
            record(worst, counts, (layer, "wire"), net, current, width, current / width,
                   metal_limit(layer, width), location)


def record(worst, counts, key, net, current, width, density, limit, location):
    counts[key] = counts.get(key, 0) + 1
    ratio = current / limit
    if key not in worst or ratio > worst[key]["ratio"]:
        worst[key] = {"net": net, "current": current, "width": width, "density": density, "limit": limit,
                      "ratio": ratio, "location": location}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF that the drop check read")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the drop check, in amperes")
    args = parser.parse_args()

    worst = {}
    counts = {}
    try:
        nets = {}
        for path in args.currents:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
            nets[Path(path).name.split(".")[0]] = path
        if not Path(args.def_file).is_file():
            raise InputError(f"{args.def_file} is missing")
        units, shapes = read_def(args.def_file, list(nets))
        for net, path in nets.items():
            check_file(path, net, ShapeIndex(shapes[net]), units, worst, counts)
    except InputError as error:
        print(f"current density: {error}")
        return 1

    print(f"current density: {sum(counts.values())} resistors of {', '.join(nets)} from {', '.join(args.currents)}")
    print(f"{'layer':<10} {'kind':<6} {'count':>7} {'net':<4} {'current mA':>10} {'width um':>8} "
          f"{'density':>12} {'limit':>10} {'ratio':>7}  location um")
    order = LAYER_ORDER + [cut for cut, _ in VIA_RULES.values()]
    over = []
    for key in sorted(worst, key=lambda key: (order.index(key[0]), key[1])):
        item = worst[key]
        unit = "mA/cut" if key[1] == "via" else "mA/um"
        width = "" if item["width"] is None else f"{item['width']:.3f}"
        print(f"{key[0]:<10} {key[1]:<6} {counts[key]:>7} {item['net']:<4} {item['current']:>10.4f} {width:>8} "
              f"{item['density']:>7.4f} {unit:<6} {item['limit']:>7.3f} mA {item['ratio']:>7.4f}  {item['location']}")
        if item["ratio"] > 1.0:
            over.append(f"{key[0]} {key[1]}")
    highest = max(item["ratio"] for item in worst.values())
    print(f"FIGURE current_density_ratio {highest:.4f}")
    if over:
        print(f"current density: over the kit's limit on {', '.join(over)}")
        return 1
    print("current density: every segment and via within the kit's limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
