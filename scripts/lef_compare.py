#!/usr/bin/env python3
"""Compare two abstract LEF views of the block: outline, every pin's layer and shapes, and obstructions."""

import argparse
import collections
import sys


def read_macro(path):
    macro = {"size": None, "pins": {}, "antenna": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword.startswith("ANTENNA") and pin:
                macro["antenna"].setdefault(pin, []).append(" ".join(words))
            elif keyword == "RECT":
                box = tuple(round(float(value), 3) for value in words[-4:])
                if pin:
                    macro["pins"][pin].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"][layer].append(box)
                else:
                    raise SystemExit(f"lef_compare: {path}:{number}: a RECT outside any pin or obstruction")
            elif keyword == "POLYGON":
                raise SystemExit(f"lef_compare: {path}:{number}: polygons are not read")
    if macro["size"] is None or not macro["pins"]:
        raise SystemExit(f"lef_compare: {path} has no SIZE or no pins")
    return macro


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before = read_macro(options.before)
    after = read_macro(options.after)
    differences = 0

    # outline
    print(f"outline: {before['size'][0]} x {before['size'][1]} um -> {after['size'][0]} x {after['size'][1]} um")
    if before["size"] != after["size"]:
        differences += 1

    # pins, layers and shapes
    added = sorted(set(after["pins"]) - set(before["pins"]))
    removed = sorted(set(before["pins"]) - set(after["pins"]))
    moved = sorted(name for name in set(before["pins"]) & set(after["pins"])
                   if sorted(before["pins"][name]) != sorted(after["pins"][name]))
    print(f"pins: {len(before['pins'])} -> {len(after['pins'])}, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} with another layer or shape")
    for name in added + removed + moved:
        print(f"  pin {name}: {sorted(before['pins'].get(name, []))} -> {sorted(after['pins'].get(name, []))}")
    differences += len(added) + len(removed) + len(moved)

    # antenna figures change with the wires behind a pin, which the chip reads but the floorplan does not
    changed = sorted(name for name in after["pins"] if before["antenna"].get(name) != after["antenna"].get(name))
    print(f"antenna figures: {len(changed)} pins differ")

    # obstructions by layer
    for layer in sorted(set(before["obstructions"]) | set(after["obstructions"])):
        old = before["obstructions"].get(layer, [])
        new = after["obstructions"].get(layer, [])
        print(f"obstruction {layer}: {len(old)} rectangles, {area(old):.0f} um2 -> {len(new)} rectangles, {area(new):.0f} um2")

    print(f"lef_compare: {differences} differences in outline and pins")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
