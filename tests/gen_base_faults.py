#!/usr/bin/env python3
"""Write copies of a routed DEF or GDS with one cell moved by a site, or one shape added on a layer."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SITE_UM = 0.48
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def moved_def(source, target):
    text = Path(source).read_text()
    step = re.search(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1)
    start = text.index("\nCOMPONENTS ")
    pattern = re.compile(r"^(\s*- (\S+) (sg13g2_\w+) .*?\+ PLACED \( )(-?\d+) (-?\d+ \) \S+)", re.M)
    for match in pattern.finditer(text, start):
        if not match.group(3).startswith(SKIPPED):
            break
    else:
        raise SystemExit(f"{source} places no standard cell to move")
    x = int(match.group(4))
    text = text[:match.start(4)] + str(x + int(step)) + text[match.end(4):]
    Path(target).write_text(text)
    print(f"{match.group(2)} ({match.group(3)}) moved by one site, {step} units, to x = {x + int(step)}")


def moved_cell(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(SKIPPED):
            break
    else:
        raise SystemExit(f"{source} places no standard cell to move")
    step = round(SITE_UM / layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(target)
    place = instance.dcplx_trans.disp
    print(f"a {instance.cell.name} of the top cell moved by one site, {SITE_UM} um, to ({place.x:.3f}, {place.y:.3f}) um")


def added_shape(source, target, layer):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    number, datatype = (int(value) for value in layer.split("/"))
    centre = top.bbox().center()
    half = round(0.5 / layout.dbu)
    top.shapes(layout.layer(number, datatype)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    layout.write(target)
    print(f"a 1 um square added on {layer} at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["moved-def", "moved-cell", "added-shape"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="10/0", help="layer and datatype of the added shape")
    arguments = parser.parse_args()
    if arguments.kind == "moved-def":
        moved_def(arguments.source, arguments.target)
    elif arguments.kind == "moved-cell":
        moved_cell(arguments.source, arguments.target)
    else:
        added_shape(arguments.source, arguments.target, arguments.layer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
