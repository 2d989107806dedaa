#!/usr/bin/env python3
"""Count the reset and scan-enable nets at the fanout limit near each spare group of a placed DEF."""
import argparse
import os
import re
import statistics
import sys
from pathlib import Path

from check_floorplan import OUTPUT_PINS, Design, cell_sizes, read_settings, used_spares

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def fanout_limit():
    text = (Path(os.environ["PDK_ROOT"]) / LIBERTY).read_text()
    return int(re.search(r"default_max_fanout : (\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    arguments = parser.parse_args()
    design = Design(arguments.def_file)
    settings = read_settings(arguments.settings)
    prefix = settings["spare_prefix"]
    reach = float(settings["spare_reach_um"])
    limit = fanout_limit()
    sizes = cell_sizes()

    def centre(name):
        x, y = design.components[name]["location"]
        width, height = sizes.get(design.components[name]["master"], (0.0, 0.0))
        return x + width / 2, y + height / 2

    # group centres
    members = {}
    for name in design.components:
        match = re.match(rf"{prefix}(\d+)_", name)
        if match:
            members.setdefault(int(match.group(1)), []).append(centre(name))
    if not members:
        print(f"full nets: no spare groups in {arguments.def_file}")
        return 1
    groups = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
              for group, points in sorted(members.items())}

    # reset and scan-enable nets of the design, with their loads; tie nets and unused spares are left out
    used = used_spares(design, prefix)
    nets = {"reset": {}, "scan enable": {}}
    for net, terminals in design.nets.items():
        driver = design.driver(net)
        if driver is None or (driver[0] != "PIN" and design.components[driver[0]]["master"].startswith("sg13g2_tie")):
            continue
        loads = [(instance, pin) for instance, pin in terminals if instance != "PIN" and pin not in OUTPUT_PINS
                 and (instance in used or not instance.startswith(prefix))]
        pins = {pin for _, pin in loads}
        for kind, pin in (("reset", "RESET_B"), ("scan enable", "SCE")):
            if pin in pins:
                nets[kind][net] = [centre(instance) for instance, _ in loads]
    for kind, found in nets.items():
        full = sum(1 for loads in found.values() if len(loads) >= limit)
        print(f"full nets: {full} of {len(found)} {kind} nets carry {limit} loads, the fanout limit")

    # per group: full nets and nets with room that have a load within reach
    rows = []
    for group, (gx, gy) in groups.items():
        counts = {}
        for kind, found in nets.items():
            near = [loads for loads in found.values()
                    if any((x - gx) ** 2 + (y - gy) ** 2 <= reach ** 2 for x, y in loads)]
            full = sum(1 for loads in near if len(loads) >= limit)
            counts[kind] = (full, len(near) - full)
        rows.append((group, gx, gy, counts))
        print(f"group {group:3d} at ({gx:7.1f}, {gy:7.1f}): "
              + ", ".join(f"{kind} {full} full, {room} with room" for kind, (full, room) in counts.items()))

    for kind in nets:
        full = [counts[kind][0] for *_, counts in rows]
        only_full = sum(1 for *_, counts in rows if counts[kind][0] and not counts[kind][1])
        none = sum(1 for *_, counts in rows if not sum(counts[kind]))
        print(f"full nets: {kind} nets full within {reach:.0f} um of a group: median {statistics.median(full):g}, "
              f"range {min(full)} to {max(full)}; {only_full} of {len(rows)} groups have only full ones, {none} have none")

    # a group that sees reset or scan-enable nets within reach must find room on one of them
    crowded = 0
    for kind in nets:
        groups_full = [group for group, _, _, counts in rows if counts[kind][0] and not counts[kind][1]]
        if groups_full:
            print(f"full nets: group(s) {', '.join(map(str, groups_full))} see only full {kind} nets within {reach:.0f} um")
            crowded += 1

    # standard cells and registers for which each group is the nearest
    served = {group: [0, 0] for group in groups}
    for name, component in design.components.items():
        master = component["master"]
        if name.startswith(prefix) or component["location"] is None or not master.startswith("sg13g2_") or \
                master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = centre(name)
        group = min(groups, key=lambda group: (groups[group][0] - x) ** 2 + (groups[group][1] - y) ** 2)
        served[group][0] += 1
        served[group][1] += master.startswith("sg13g2_sdf")
    cells = [count for count, _ in served.values()]
    registers = [count for _, count in served.values()]
    print(f"full nets: each group is nearest to a median of {statistics.median(cells):g} cells "
          f"({min(cells)} to {max(cells)}) and {statistics.median(registers):g} registers ({min(registers)} to {max(registers)})")
    return 1 if crowded else 0


if __name__ == "__main__":
    sys.exit(main())
