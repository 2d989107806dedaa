#!/usr/bin/env python3
"""Derive a level's outline from its synthesized netlist, as the specification derives frx's."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
OUTLINE = ("core_width_um", "core_height_um", "die_width_um", "die_height_um")


def read_settings(path):
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*?)\}|([^\n]+))$", Path(path).read_text(), re.M | re.S):
        settings[name] = " ".join(braced.split()) if braced else plain.strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^(?:MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+(\S+) BY (\S+) ;", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def netlist_areas(netlist, sizes, scan_map):
    cells = flops = macros = 0
    cell_area = macro_area = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M):
        width, height = sizes[scan_map.get(master, master)]
        if master.startswith("RM_"):
            macros += 1
            macro_area += width * height
            continue
        cells += 1
        flops += master in scan_map
        cell_area += width * height
    return cells, flops, macros, cell_area, macro_area


def derive(netlist, settings):
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    macros = settings["sram_macros"].split()
    sizes = lef_sizes([lef_dir / "sg13g2_stdcell.lef"] + [lef_dir / f"{macro}.lef" for macro in macros])
    words = settings["scan_map"].split()
    scan_map = dict(zip(words[0::2], words[1::2]))
    # flip-flops count at their scan twins' area, since the floorplan swaps them in
    cells, flops, macro_count, cell_area, macro_area = netlist_areas(netlist, sizes, scan_map)

    utilization = float(settings["core_utilization"])
    aspect = float(settings["core_aspect"])
    site_width, row_height = sizes[settings["site_name"]]
    core_area = (cell_area + macro_area) / utilization
    width = math.sqrt(core_area * aspect)
    height = width / aspect

    # a whole number of sites wide and an even number of rows tall, so that the top row is flipped as frx's is
    sites = round(width / site_width)
    rows = 2 * round(height / row_height / 2)
    core_width = sites * site_width
    core_height = rows * row_height
    margin_x = float(settings["core_margin_x_um"])
    margin_y = float(settings["core_margin_y_um"])
    outline = {
        "core_width_um": core_width,
        "core_height_um": core_height,
        "die_width_um": core_width + 2 * margin_x,
        "die_height_um": core_height + 2 * margin_y,
    }

    print(f"outline: {netlist}: {cells:,} cells ({flops:,} flip-flops at their scan twins' area) of {cell_area:,.0f} um2, "
          f"{macro_count} macros of {macro_area:,.0f} um2")
    print(f"outline: {cell_area + macro_area:,.0f} um2 at {utilization:.0%} asks for a core of {core_area / 1e6:.3f} mm2, "
          f"{width:.2f} x {height:.2f} um at {aspect}:1")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um ({sites} sites, {rows} rows, aspect "
          f"{core_width / core_height:.3f}, utilization {(cell_area + macro_area) / (core_width * core_height):.3f}), "
          f"die {outline['die_width_um']:.2f} x {outline['die_height_um']:.2f} um ({outline['die_width_um'] * outline['die_height_um']:.0f} um2)")
    return outline


def write(path, outline):
    """Set the four outline values in a settings file that already holds each of them once."""
    text = Path(path).read_text()
    for name in OUTLINE:
        text, count = re.subn(rf"^set {name} \S+$", f"set {name} {outline[name]:.2f}", text, flags=re.M)
        if count != 1:
            sys.exit(f"outline: {path} sets {name} {count} times, not once")
    Path(path).write_text(text)
    print(f"outline: written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--settings", action="append", help="settings files, later ones overriding (default: flow/settings.tcl)")
    parser.add_argument("--write", metavar="FILE", help="settings file to take the outline")
    arguments = parser.parse_args()
    settings = {}
    for path in arguments.settings or [SETTINGS]:
        settings.update(read_settings(path))
    outline = derive(arguments.netlist, settings)
    if arguments.write:
        write(arguments.write, outline)


if __name__ == "__main__":
    main()
