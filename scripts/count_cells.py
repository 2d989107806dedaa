#!/usr/bin/env python3
"""Count the cells of a flat netlist, with buffers and ties apart, and the area from Liberty.

With --units RUN, print instead the cells and area of each unit as a table for the specification.
"""
import argparse
import collections
import os
import re
import textwrap

REFS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
LIBRARIES = [
    f"{REFS}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{REFS}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{REFS}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# rows of the unit table, each with the instances that make it up
UNITS = [
    ("Symbol input", r"u_sym_in"),
    ("Header decoder", r"u_hdr_dec"),
    ("Tracking", r"u_track"),
    ("Demapper lanes", r"u_lane_0|g_lane_1\.u_lane_1"),
    ("Deinterleaver", r"u_dint_wr|u_dint_rd|u_dint_ctl"),
    ("BCH decoder", r"u_bch_syn|u_bch_bm|u_bch_chien|u_bch_out"),
    ("Registers", r"u_regs"),
    ("Memory test", r"u_bist"),
    ("SRAM wrappers", r"u_bank_\d+|u_bchbuf_\d+"),
    ("Reset synchronisers", r"u_rst_sym|u_rst_cfg"),
]
TOP = "Top level"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
LIBERTY = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{|\b(area|direction)\s*:\s*\"?(\w[\w.]*)")


def read_libraries():
    area = {}
    outputs = collections.defaultdict(set)
    for library in LIBRARIES:
        text = open(library).read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) == "area" and pin is None and cell not in area:
                area[cell] = float(match.group(4))
            elif match.group(3) == "direction" and pin and match.group(4) == "output":
                outputs[cell].add(pin)
    return area, outputs


def totals(netlist, area):
    usage = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M))
    usage = {cell: count for cell, count in usage.items() if cell in area}
    buffers = sum(count for cell, count in usage.items() if re.match(r"sg13g2_(buf|tie)", cell))
    macros = sum(count for cell, count in usage.items() if cell.startswith("RM_"))
    registers = sum(count for cell, count in usage.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(count for cell, count in usage.items() if "gcp" in cell)
    total = sum(usage.values())
    cell_area = sum(area[cell] * count for cell, count in usage.items() if not cell.startswith("RM_"))
    macro_area = sum(area[cell] * count for cell, count in usage.items() if cell.startswith("RM_"))
    print(f"cells {total}")
    print(f"logic_cells {total - buffers}")
    print(f"registers {registers}")
    print(f"clock_gates {gates}")
    print(f"macros {macros}")
    print(f"cell_area_um2 {cell_area:.0f}")
    print(f"macro_area_um2 {macro_area:.0f}")


def instance_of(name):
    name = name.lstrip("\\")
    for label, pattern in UNITS:
        match = re.match(rf"(?:u_frx\.)?({pattern})\.", name)
        if match:
            return label, match.group(1)
    return None, None


def unit_of(name):
    return instance_of(name)[0]


def attribute(netlist, area, outputs, unit_of=unit_of):
    """Give every cell a unit, and count the unnamed cells that feed more than one.

    Synthesis keeps the hierarchical names of registers, clock gates and macros only. Any other
    cell goes to the unit whose named cells it feeds, through unnamed cells. Where it feeds
    several units it goes to the unit that feeds it, and where that is not one unit either, to
    the top level.
    """
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    text = open(netlist).read()
    for port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M):
        high, low, base = port
        for bit in range(int(low or 0), int(high or 0) + 1) if high else [None]:
            loads[base if bit is None else f"{base}[{bit}]"].append(None)
    for cell, name, body in INSTANCE.findall(text):
        if cell not in area:
            continue
        cells[name] = cell
        for pin, expression in CONNECTION.findall(body):
            for net in NET.findall(re.sub(r"\d+'[bhdo][\w]+", "", expression)):
                net = net.strip().replace(" ", "")
                if pin in outputs[cell]:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, sinks in loads.items():
        source = drivers.get(net)
        for sink in sinks:
            if source:
                fanout[source].add(sink)
                fanin[sink].add(source)
            else:
                fanin[sink].add(None)
        if source and None in sinks:
            fanout[source].add(None)

    named = {name: unit_of(name) for name in cells}

    def reach(start, edges):
        found = {}
        for root in start:
            if root in found:
                continue
            stack = [(root, iter(edges[root]))]
            found[root] = set()
            while stack:
                node, pending = stack[-1]
                step = next(pending, False)
                if step is False:
                    stack.pop()
                    if stack:
                        found[stack[-1][0]] |= found[node]
                    continue
                if step is None:
                    found[node].add(TOP)
                elif named[step]:
                    found[node].add(named[step])
                elif step in found:
                    found[node] |= found[step]
                else:
                    found[step] = set()
                    stack.append((step, iter(edges[step])))
        return found

    unnamed = [name for name in cells if not named[name]]
    sinks = reach(unnamed, fanout)
    sources = reach(unnamed, fanin)
    units = {}
    shared = 0
    for name in cells:
        if named[name]:
            units[name] = named[name]
            continue
        fed = sinks[name] - {TOP}
        feeding = sources[name] - {TOP}
        shared += len(fed) > 1
        if len(fed) == 1:
            units[name] = fed.pop()
        elif len(fed & feeding) == 1:
            units[name] = (fed & feeding).pop()
        elif len(feeding) == 1:
            units[name] = feeding.pop()
        else:
            units[name] = TOP
    return cells, units, shared


def unit_table(netlist, run):
    area, outputs = read_libraries()
    cells, units, shared = attribute(netlist, area, outputs)
    rows = {label: [set(), 0, 0, 0.0] for label, _ in UNITS + [(TOP, None)]}
    rows[TOP][0].add(re.search(r"^module\s+(\w+)", open(netlist).read(), re.M).group(1))
    macro_count = 0
    macro_area = 0.0
    for name, cell in cells.items():
        if cell.startswith("RM_"):
            macro_count += 1
            macro_area += area[cell]
            continue
        row = rows[units[name]]
        instance = instance_of(name)[1]
        if instance:
            row[0].add(instance)
        row[1] += 1
        row[2] += bool(re.match(r"sg13g2_s?df", cell))
        row[3] += area[cell]
    total = [set(), *(sum(row[index] for row in rows.values()) for index in (1, 2, 3))]

    print(f".. list-table:: Standard cells by unit, synthesis of run {run}")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for heading in ("Instances", "Cells", "Registers", "Area (um2)", "Part of all cells"):
        print(f"     - {heading}")
    for label, (instances, count, registers, cell_area) in list(rows.items()) + [("Total", total)]:
        names = sorted(instances, key=lambda name: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", name)])
        print(f"   * - {label}")
        print(f"     - {', '.join(f'``{name}``' for name in names)}".rstrip())
        print(f"     - {count:,}")
        print(f"     - {registers:,}")
        print(f"     - {cell_area:,.0f}")
        print(f"     - {100.0 * count / total[1]:.1f}%")
    print()
    named = sum(1 for name in cells if unit_of(name))
    print(textwrap.fill(f"The {macro_count} SRAM macros add {macro_area:,.0f} um2. Of the {len(cells) - named:,} cells "
                        f"without a unit in their name, {shared:,} feed more than one unit.", 96))


def register_groups(netlist, instance):
    def group_of(name):
        name = re.sub(r"^u_frx\.", "", name.lstrip("\\"))
        if name.startswith(instance + "."):
            return re.sub(r"(\[\d+\])*(\$\S*)?$", "", name)
        return unit_of(name)

    area, outputs = read_libraries()
    cells, units, shared = attribute(netlist, area, outputs, group_of)
    rows = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, cell in cells.items():
        if units[name].startswith(instance + "."):
            row = rows[units[name]]
            row[0] += 1
            row[1] += bool(re.match(r"sg13g2_s?df", cell))
            row[2] += area[cell]
    print(f"{'cells':>7} {'registers':>9} {'area_um2':>9}  group")
    for group, (count, registers, cell_area) in sorted(rows.items(), key=lambda item: -item[1][0]):
        print(f"{count:7,} {registers:9,} {cell_area:9,.0f}  {group}")
    print(f"{sum(row[0] for row in rows.values()):7,} in {instance} by group, "
          f"and {shared:,} cells of the block feed more than one group or unit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--units", metavar="RUN", help="print the table by unit, naming the run")
    parser.add_argument("--groups", metavar="INSTANCE", help="print the cells of one instance by register group")
    options = parser.parse_args()
    if options.groups:
        register_groups(options.netlist, options.groups)
    elif options.units:
        unit_table(options.netlist, options.units)
    else:
        totals(options.netlist, read_libraries()[0])


if __name__ == "__main__":
    main()
