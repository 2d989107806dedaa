#!/usr/bin/env python3
"""Compare the block's abstract LEF with a reference: outline, every pin's direction, layer and shapes, and
obstructions by layer.

The reference is another LEF or a summary that --summarize wrote from one. A summary keeps the outline
and the pins in full, but only the count, area and digest of each layer's obstructions, so that a
release's LEF need not be kept to compare against it.
"""

import argparse
import collections
import hashlib
import sys
from pathlib import Path

SUMMARY_HEADING = "# abstract LEF summary"


def read_lef(path):
    macro = {"size": None, "pins": {}, "directions": {}, "antenna": {}, "obstructions": collections.defaultdict(list)}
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
            elif keyword == "DIRECTION" and pin:
                macro["directions"][pin] = words[1]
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
                    sys.exit(f"lef_compare: {path}:{number}: a RECT outside any pin or obstruction")
            elif keyword == "POLYGON":
                sys.exit(f"lef_compare: {path}:{number}: polygons are not read")
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"lef_compare: {path} has no SIZE or no pins")
    return macro


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def digest(boxes):
    text = "\n".join(" ".join(f"{value:.3f}" for value in box) for box in sorted(boxes))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def summarize(macro):
    """Outline, pins and per-layer obstruction figures, in the form that a summary file holds."""
    pins = {name: (macro["directions"].get(name, "-"), sorted(shapes)) for name, shapes in macro["pins"].items()}
    obstructions = {layer: (len(boxes), round(area(boxes), 3), digest(boxes))
                    for layer, boxes in macro["obstructions"].items()}
    return {"size": macro["size"], "pins": pins, "obstructions": obstructions}


def write_summary(summary, source, lef_path, output):
    lef_digest = hashlib.sha256(Path(lef_path).read_bytes()).hexdigest()
    lines = [
        f"{SUMMARY_HEADING}, written by scripts/lef_compare.py --summarize",
        f"# from {source}, LEF sha256 {lef_digest}",
        f"size {summary['size'][0]:.3f} {summary['size'][1]:.3f}",
    ]
    for name in sorted(summary["pins"]):
        direction, shapes = summary["pins"][name]
        for layer, box in shapes:
            lines.append(f"pin {name} {direction} {layer} " + " ".join(f"{value:.3f}" for value in box))
    for layer in sorted(summary["obstructions"]):
        count, total, layer_digest = summary["obstructions"][layer]
        lines.append(f"obstruction {layer} {count} {total:.3f} {layer_digest}")
    Path(output).write_text("\n".join(lines) + "\n")


def read_summary(path):
    summary = {"size": None, "pins": {}, "obstructions": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "size" and len(words) == 3:
            summary["size"] = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 8:
            box = tuple(round(float(value), 3) for value in words[4:])
            direction, shapes = summary["pins"].setdefault(words[1], (words[2], []))
            shapes.append((words[3], box))
        elif words[0] == "obstruction" and len(words) == 5:
            summary["obstructions"][words[1]] = (int(words[2]), float(words[3]), words[4])
        else:
            sys.exit(f"lef_compare: {path}:{number}: unreadable line {line!r}")
    if summary["size"] is None or not summary["pins"]:
        sys.exit(f"lef_compare: {path} has no size or no pins")
    for name, (direction, shapes) in summary["pins"].items():
        shapes.sort()
    return summary


def read_reference(path):
    with open(path) as source:
        if source.readline().startswith(SUMMARY_HEADING):
            return read_summary(path), None
    macro = read_lef(path)
    return summarize(macro), macro


def compare(before, after, before_antenna=None, after_antenna=None):
    differences = 0

    # outline
    print(f"outline: {before['size'][0]} x {before['size'][1]} um -> {after['size'][0]} x {after['size'][1]} um")
    if before["size"] != after["size"]:
        differences += 1

    # pins, directions, layers and shapes
    added = sorted(set(after["pins"]) - set(before["pins"]))
    removed = sorted(set(before["pins"]) - set(after["pins"]))
    changed = sorted(name for name in set(before["pins"]) & set(after["pins"])
                     if before["pins"][name] != after["pins"][name])
    print(f"pins: {len(before['pins'])} -> {len(after['pins'])}, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} with another direction, layer or shape")
    for name in added + removed + changed:
        print(f"  pin {name}: {before['pins'].get(name)} -> {after['pins'].get(name)}")
    differences += len(added) + len(removed) + len(changed)

    # antenna figures change with the wires behind a pin, which the chip reads but the floorplan does not
    if before_antenna is not None and after_antenna is not None:
        moved = sorted(name for name in after["pins"] if before_antenna.get(name) != after_antenna.get(name))
        print(f"antenna figures: {len(moved)} pins differ")

    # obstructions by layer, reported but not counted as differences
    for layer in sorted(set(before["obstructions"]) | set(after["obstructions"])):
        old_count, old_area, old_digest = before["obstructions"].get(layer, (0, 0.0, "-"))
        new_count, new_area, new_digest = after["obstructions"].get(layer, (0, 0.0, "-"))
        shapes = "same rectangles" if old_digest == new_digest else "other rectangles"
        print(f"obstruction {layer}: {old_count} rectangles, {old_area:.0f} um2 -> {new_count} rectangles, "
              f"{new_area:.0f} um2 ({new_count - old_count:+d} rectangles, {new_area - old_area:+.0f} um2, {shapes})")

    print(f"lef_compare: {differences} differences in outline and pins")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF or summary to compare against, or with --summarize the LEF to summarize")
    parser.add_argument("lef", nargs="?", help="LEF under test")
    parser.add_argument("--summarize", action="store_true", help="write a summary of the reference LEF instead")
    parser.add_argument("--source", help="what the summarized LEF is, named in the summary")
    parser.add_argument("-o", "--output", help="summary file to write")
    options = parser.parse_args()

    if options.summarize:
        if not options.source or not options.output:
            parser.error("--summarize needs --source and --output")
        write_summary(summarize(read_lef(options.reference)), options.source, options.reference, options.output)
        return 0

    if not options.lef:
        parser.error("give the reference and the LEF under test")
    before, before_macro = read_reference(options.reference)
    after_macro = read_lef(options.lef)
    after = summarize(after_macro)
    differences = compare(before, after, before_macro and before_macro["antenna"], after_macro["antenna"])
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
