#!/usr/bin/env python3
"""Power of the block by group, unit and macro, and the registers clocked while their data holds.

Reads the power check's instance list and activity annotation and the routed netlist that the check
timed, and prints reStructuredText tables.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
CLOCK_PINS = {"A", "CLK"}
REGISTER = re.compile(r"sg13g2_(s?dfrbp|s?dfrbpq|dllrq|dlhq|dfrbpq)_")
GATE = re.compile(r"sg13g2_s?lgcp_")
MACRO = re.compile(r"RM_IHPSG13_")
ZERO = re.compile(r"sg13g2_(fill|decap|antennanp|tiehi|tielo)")
GROUPS = ["registers", "clock gates", "tree buffers", "hold cells", "logic", "macros"]


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            if line.startswith("foreach "):
                break
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            name = found.group(1).replace("\\", "")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for found in instance.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin_found in pin.finditer(body):
            net = (pin_found.group(2) or "").strip().lstrip("\\")
            if net:
                pins[pin_found.group(1)] = net
        cells[name] = (master, pins)
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS or pin_name.startswith("A_DOUT"):
                drivers[net] = (name, pin_name)
            else:
                loads[net].append((name, pin_name))
    if not cells:
        fail(f"{path}: no instances")
    return cells, drivers, loads


def unit_of(name):
    head = re.sub(r"^(u_frx\.)?(g_lane_1\.)?", "", name).split(".", 1)
    if len(head) == 2 and head[0].startswith("u_"):
        return head[0]
    return None


def clock_root(cells, drivers, flop, pin="CLK"):
    net = cells[flop][1].get(pin)
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        inst, _ = drivers[net]
        pins = cells[inst][1]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return None
    return net


def owner(cells, drivers, loads, name):
    """The unit whose logic a top-level buffer serves: its driver's, or its first load's from a port."""
    seen = set()
    current = name
    while current not in seen:
        seen.add(current)
        unit = unit_of(current)
        if unit:
            return unit
        pins = cells[current][1]
        net = pins.get("A", pins.get("D"))
        if net is None or net not in drivers:
            break
        current = drivers[net][0]
    frontier = [name]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current in seen:
            continue
        seen.add(current)
        unit = unit_of(current)
        if unit:
            return unit
        for pin_name, net in cells[current][1].items():
            if pin_name in OUTPUT_PINS:
                frontier.extend(load for load, _ in loads.get(net, []))
    return "(top)"


def group_of(name, master):
    if MACRO.match(master):
        return "macros"
    if REGISTER.match(master):
        return "registers"
    if GATE.match(master):
        return "clock gates"
    if re.match(r"(clkbuf_|clock_)", name):
        return "tree buffers"
    if name.startswith("hold"):
        return "hold cells"
    return "logic"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period", type=float, required=True, help="symbol clock period, ns")
    parser.add_argument("--workload-ns", type=float, required=True)
    parser.add_argument("--registers", type=int, default=40, help="rows of the register list")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    cells, drivers, loads = read_netlist(arguments.netlist)

    missing = [name for name, row in rows.items() if name not in cells and not ZERO.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of the power list are not in the netlist, such as {missing[0]}")

    # groups and units
    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for name, (master, internal, switching, leakage, power) in rows.items():
        if ZERO.match(master) or name.startswith("spare_"):
            group = "other"
        else:
            group = group_of(name, master)
        total += power
        by_group[group] += power
        if group == "tree buffers":
            unit = "(clock tree)"
        elif group == "other":
            unit = "(spares, fill, ties)"
        else:
            unit = unit_of(name) or owner(cells, drivers, loads, name)
        by_unit[unit][group] += power
        by_unit[unit]["total"] += power

    table("Power by group", ["group", "mW", "share"],
          [[group, f"{by_group[group] * 1e3:.3f}", f"{by_group[group] / total * 100:.1f}%"]
           for group in GROUPS + ["other"]] + [["total", f"{total * 1e3:.3f}", "100.0%"]])

    units = sorted(by_unit, key=lambda unit: -by_unit[unit]["total"])
    table("Power by unit (mW)", ["unit"] + GROUPS + ["total"],
          [[unit] + [f"{by_unit[unit][group] * 1e3:.3f}" for group in GROUPS] + [f"{by_unit[unit]['total'] * 1e3:.3f}"]
           for unit in units])

    # registers: clock-running cycles against data changes, per unit and per register
    sym_rate = activity.get("sym_clk", (0, 0))[0]
    cfg_rate = activity.get("cfg_clk", (0, 0))[0]
    if sym_rate <= 0 or cfg_rate <= 0:
        fail("no clock activity on sym_clk or cfg_clk")
    cycles = arguments.workload_ns / arguments.period
    per_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    per_register = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    for name, (master, internal, switching, leakage, power) in rows.items():
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        pin = "CLK" if "CLK" in cells[name][1] else "GATE_N"
        if f"{name}.{pin}" not in activity or f"{name}.Q" not in activity and f"{name}.Q_N" not in activity:
            fail(f"no activity on {name}")
        root = clock_root(cells, drivers, name, pin)
        if root not in ("sym_clk", "cfg_clk"):
            fail(f"{name}: clock traced to '{root}'")
        root_rate = sym_rate if root == "sym_clk" else cfg_rate
        clocked = activity[f"{name}.{pin}"][0] / root_rate
        output = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N"))[0]
        changes = output / (root_rate / 2)
        unit = unit_of(name) or "(top)"
        per_unit[unit][0] += 1
        per_unit[unit][1] += clocked
        per_unit[unit][2] += changes
        register = re.sub(r"\$_.*$", "", name)
        register = re.sub(r"\[\d+\]", "", register)
        entry = per_register[register]
        entry[0] += 1
        entry[1] += clocked
        entry[2] += changes
        entry[3] += power
        entry[4] = root

    table(f"Gating efficiency by unit ({cycles:,.0f} symbol clock cycles)",
          ["unit", "registers", "clocked", "data changes", "stopped", "held while clocked"],
          [[unit, count, f"{clocked / count * 100:.1f}%", f"{changes / count * 100:.2f}%",
            f"{(1 - clocked / count) * 100:.1f}%", f"{max(0.0, clocked - changes) / count * 100:.1f}%"]
           for unit, (count, clocked, changes) in sorted(per_unit.items(), key=lambda item: -item[1][0])])

    ranked = sorted(per_register.items(), key=lambda item: -max(0.0, item[1][1] - item[1][2]))
    table("Registers clocked while their data holds (register-bits held while clocked, per cycle)",
          ["register", "bits", "clock", "clocked", "data changes", "held bits", "mW"],
          [[register, count, root, f"{clocked / count * 100:.1f}%", f"{changes / count * 100:.2f}%",
            f"{max(0.0, clocked - changes):.1f}", f"{power * 1e3:.3f}"]
           for register, (count, clocked, changes, power, root) in ranked[:arguments.registers]])

    # macros: accesses from the enables' duty, and input toggles
    macro_rows = []
    for name, (master, internal, switching, leakage, power) in sorted(rows.items()):
        if not MACRO.match(master):
            continue
        duty = {pin: activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in ("A_MEN", "A_WEN")}
        if f"{name}.A_MEN" not in activity:
            fail(f"no activity on {name}.A_MEN")
        clock_rate = activity.get(f"{name}.A_CLK", (0.0, 0.0))[0]
        clocked_cycles = clock_rate / sym_rate * cycles
        toggles = collections.defaultdict(float)
        for key, (rate, high) in activity.items():
            if key.startswith(name + ".A_"):
                bus = re.sub(r"\[\d+\]", "", key[len(name) + 1:])
                toggles[bus] += rate * arguments.workload_ns * 1e-9
        macro_rows.append([name, f"{clocked_cycles:,.0f}", f"{duty['A_MEN'] * 100:.1f}%",
                           f"{toggles['A_DIN']:,.0f}", f"{toggles['A_ADDR']:,.0f}", f"{power * 1e3:.3f}"])
    table("Macros (clocked cycles are accesses, since each macro clock is gated by its enable)",
          ["macro", "clocked cycles", "A_MEN high", "A_DIN toggles", "A_ADDR toggles", "mW"], macro_rows)


if __name__ == "__main__":
    main()
