#!/usr/bin/env python3
"""Write the interface, pin and library tables of the integration notes from the hand-off views."""
import argparse
import bisect
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# transition at the block's inputs and clock pins where the tables are read, in ns
TRANSITION_NS = 0.1

# the grades of the one routed database and their symbol clock periods in ns
GRADES = [("frx_130", 7.69), ("frx_118", 8.47)]
SYM_PERIODS = tuple(period for _, period in GRADES)

# interfaces with their ports, clock, periods and budget in ns, as the specification sets them
INTERFACES = [
    ("Symbol input", r"sym_(valid|sof|iq\[\d+\])", "sym_clk", SYM_PERIODS, 3.4, None),
    ("LDPC", r"ldpc_.*", "sym_clk", SYM_PERIODS, 3.8, 3.8),
    ("Deframer", r"dfr_.*", "sym_clk", SYM_PERIODS, 4.2, 4.2),
    ("Register port", r"cfg_(req|ack|write|addr\[\d+\]|wdata\[\d+\]|rdata\[\d+\])", "cfg_clk", (40.0,), 20.0, 20.0),
    ("SRAM BIST", r"bist_.*", "sym_clk", SYM_PERIODS, 4.2, 4.2),
]
LOADS_FF = [(r"dfr_.*", 25.0), (r".*", 10.0)]
SCAN_PORTS = r"scan_(en|in\[\d+\]|out\[\d+\])|test_mode"
SHIFT_PERIOD_NS = 40.0


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    items = tokens(Path(path).read_text())
    stack = [Group("root", [])]
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == ":":
            value = items[index + 2]
            stack[-1].attrs[item] = value.strip('"')
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            args = [arg.strip('"') for arg in items[index + 2 : close] if arg != ","]
            index = close + 1
            if index < len(items) and items[index] == "{":
                group = Group(item, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(item, args)
                if index < len(items) and items[index] == ";":
                    index += 1
            continue
        index += 1
    return stack[0]


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}") if template else None
            axis = group.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
            if variable and axis:
                self.variables.append(variable)
                self.axes.append([float(value) for value in axis[0].split(",")])
        self.values = numbers(group.attrs["values"])

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        first = interpolate(self.axes[0], point[self.variables[0]])
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
        second = interpolate(self.axes[1], point[self.variables[1]])

        def along(row):
            return self.values[row][second[0]] + (self.values[row][second[1]] - self.values[row][second[0]]) * second[2]

        return along(first[0]) + (along(first[1]) - along(first[0])) * first[2]


def load_ff(port):
    return next(load for pattern, load in LOADS_FF if re.fullmatch(pattern, port))


def arcs(liberty_path):
    """{port: {'setup', 'hold', 'early', 'late': ns}} at the chosen transition and the constraints' loads."""
    library = parse_liberty(liberty_path).groups[0]
    unit = float(re.match(r"([\d.]+)", library.attrs["capacitive_load_unit"][0]).group(1))
    scale_ff = {"pf": 1000.0, "ff": 1.0}[library.attrs["capacitive_load_unit"][1].lower()] * unit
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}
    [cell] = library.find("cell")
    found = {}
    for pin in cell.find("pin") + [bit for bus in cell.find("bus") for bit in bus.find("pin")]:
        name = pin.args[0]
        point = {
            "related_pin_transition": TRANSITION_NS,
            "constrained_pin_transition": TRANSITION_NS,
            "input_net_transition": TRANSITION_NS,
            "total_output_net_capacitance": load_ff(name) / scale_ff,
        }
        figures = found.setdefault(name, {"clock": None})
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = [Table(group, templates).at(point) for group in timing.groups if group.kind.endswith("_constraint")]
                key = kind.split("_")[0]
                figures[key] = max([figures.get(key, float("-inf"))] + tables)
                figures["clock"] = related
            elif kind == "rising_edge":
                tables = [Table(group, templates).at(point) for group in timing.groups if group.kind.startswith("cell_")]
                if "sdf_cond" in timing.attrs:
                    figures["early"] = min([figures.get("early", float("inf"))] + tables)
                else:
                    figures["late"] = max([figures.get("late", float("-inf"))] + tables)
                figures["clock"] = related
    return found, library.attrs


def worst(figures, ports, key, pick):
    values = [figures[port][key] for port in ports if key in figures[port]]
    return pick(values) if values else None


def show(value):
    return "" if value is None else f"{value:.2f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return lines + [""]


def interface_rows(corners, estimate, pattern):
    rows = []
    for corner, figures in corners.items():
        ports = sorted(port for port in figures if re.fullmatch(pattern, port))
        inputs = [port for port in ports if "setup" in figures[port] or "hold" in figures[port]]
        outputs = [port for port in ports if "late" in figures[port]]
        early = worst(figures, outputs, "early", min)
        late = worst(figures, outputs, "late", max)
        mark = " (estimate)" if estimate.get(corner) else ""
        rows.append([
            corner + mark,
            str(len(inputs)),
            show(worst(figures, inputs, "setup", max)),
            show(worst(figures, inputs, "hold", max)),
            str(len(outputs)),
            f"{show(early)} to {show(late)}" if outputs else "",
        ])
    return rows


def interface_tables(corners, estimate):
    header = ["Corner", "Input bits", "Setup (ns)", "Hold (ns)", "Output bits", "Clock to output (ns)"]
    lines = []
    for title, pattern, clock, periods, budget_in, budget_out in INTERFACES:
        budgets = f"{budget_in:g} ns in" + (f" and {budget_out:g} ns out" if budget_out else "")
        lines += [title, "~" * len(title), ""]
        if len(periods) == 1:
            lines += [f"Clock ``{clock}`` at {periods[0]:g} ns. The specification's budget is {budgets}, which leaves",
                      f"{periods[0] - budget_in:.2f} ns of the period to the block.", ""]
        else:
            grades = " and ".join(f"{period:g} ns ({name})" for name, period in GRADES)
            shares = " and ".join(f"{period - budget_in:.2f} ns at {period:g} ns" for period in periods)
            lines += [f"Clock ``{clock}`` at {grades}. The specification's budget is {budgets}, which",
                      f"leaves {shares} to the block.", ""]
        lines += list_table(header, interface_rows(corners, estimate, pattern))
    lines += ["Scan", "~~~~", ""]
    lines += ["The models are of the functional mode, in which the scan ports keep half the period of",
              "their clock (``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk``, the others on ``sym_clk``).",
              f"In shift both clocks run at {SHIFT_PERIOD_NS:g} ns and every port has {SHIFT_PERIOD_NS / 2:g} ns.", ""]
    lines += list_table(header, interface_rows(corners, estimate, SCAN_PORTS))
    return lines


def parse_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    body = macro.group(2)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_layers = []
    if obstruction:
        for layer in re.findall(r"LAYER (\S+)", obstruction.group(1)):
            if layer not in obstruction_layers:
                obstruction_layers.append(layer)
    return macro.group(1), width, height, pins, obstruction_layers


def edge(box, width, height):
    x1, y1, x2, y2 = box
    gaps = {"West": x1, "East": width - x2, "South": y1, "North": height - y2}
    return min(gaps, key=gaps.get)


def bus_names(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    shown = []
    for base, bits in buses.items():
        bits = [bit for bit in bits if bit is not None]
        shown.append(f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``")
    return ", ".join(shown)


def lef_tables(path):
    name, width, height, pins, obstruction_layers = parse_lef(path)
    by_edge = {}
    supplies = []
    for pin, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            supplies.append((pin, sorted({layer for layer, _ in shapes}), len(shapes)))
            continue
        for layer, box in shapes:
            entry = by_edge.setdefault(edge(box, width, height), {})
            entry.setdefault(layer, [])
            if pin not in entry[layer]:
                entry[layer].append(pin)
    rows = []
    for side in ("West", "East", "North", "South"):
        for layer, names in sorted(by_edge.get(side, {}).items()):
            rows.append([side, layer, str(len(names)), bus_names(names)])
    lines = [f"The abstract of ``{name}`` is {width:.2f} x {height:.2f} um.", ""]
    lines += list_table(["Edge", "Layer", "Pins", "Ports"], rows, [8, 8, 6, 60])
    for pin, layers, count in supplies:
        lines.append(f"Supply pin ``{pin}`` has {count} shapes on {', '.join(layers)}.")
    lines += ["", f"Obstructions cover {', '.join(obstruction_layers)}.", ""]
    return lines


def arrival_rows(views):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            # the arrivals do not depend on the grade, so the first grade's file serves for both
            name = f"{GRADES[0][0]}_{mode}" if mode == "func" else f"frx_{mode}"
            text = (views / f"{name}_{corner}.sdc").read_text()
            found = {}
            for variable, side, value in re.findall(r"^set (\w+)_(early|late) ([-\d.]+)$", text, re.M):
                clock = re.search(rf"-clock (\w+) -(?:max|min) [^\n]*?\${variable}_(?:early|late)\b", text)
                clock = clock.group(1) if clock else variable
                found.setdefault(clock, {})[side] = float(value)
            for clock, sides in found.items():
                rows.append([mode, f"``{clock}``", corner, f"{sides['early']:.3f}", f"{sides['late']:.3f}"])
    return rows


def settings():
    found = {}
    for line in (ROOT / "flow" / "settings.tcl").read_text().splitlines():
        match = re.fullmatch(r"set (\w+) (.+)", line.strip())
        if match:
            found[match.group(1)] = match.group(2).strip("{}")
    return found


def header_conditions(path):
    with open(path) as liberty:
        head = liberty.read(20000)
    found = {key: re.search(rf"{key}\s*:\s*([-\d.]+)", head).group(1) for key in ("nom_voltage", "nom_temperature")}
    return conditions(found)


def library_rows(corners):
    values = settings()
    refs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    rows = []
    estimate = {}
    temperatures = {}
    for corner in corners:
        cell_file = Path(values[f"{corner}_lib"].replace("$pdk_refs", str(refs)))
        rows.append([corner, "standard cells", f"``{cell_file.name}``", header_conditions(cell_file)])
        temperatures[corner] = {header_conditions(cell_file)}
        for macro in values["sram_macros"].split():
            suffix = values[f"sram_{corner}_suffix"]
            sram_file = refs / "sg13g2_sram" / "lib" / f"{macro}_{suffix}.lib"
            rows.append([corner, f"``{macro}``", f"``{sram_file.name}``", header_conditions(sram_file)])
            temperatures[corner].add(header_conditions(sram_file))
            estimate[corner] = estimate.get(corner, False) or suffix.startswith("typ")
    return rows, estimate, temperatures


def minimum_period(path, clock):
    text = Path(path).read_text()
    pattern = (rf'related_pin\s*:\s*"{clock}"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*'
               r'rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.]+)"')
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"view_tables: {path} gives {clock} no minimum period")
    return float(match.group(1))


def conditions(attrs):
    return f"{float(attrs['nom_voltage']):.2f} V, {float(attrs['nom_temperature']):g} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--run", required=True, help="run whose views these are, as named in runs/")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    views = Path(args.views)

    corners = {}
    headers = {}
    for corner in ("slow", "fast"):
        corners[corner], headers[corner] = arcs(views / f"frx_{corner}.lib")
    libraries, estimate, temperatures = library_rows(corners)

    lines = [
        f".. generated by scripts/view_tables.py from {args.views}; 'make view-tables RUN=NAME' writes it again",
        "",
        "Interface timing",
        "----------------",
        "",
        f"The tables and figures from here to the end of the section on libraries come from the views of run {args.run}.",
        "",
        "The tables give the worst figure over each interface's ports in the timing models, with the",
        f"clock and data at {TRANSITION_NS:g} ns transition and outputs at the constraints' load",
        "(10 fF, ``dfr_*`` 25 fF). Setup and hold count from the edge at the block's clock pin, and",
        "clock to output runs from that edge to the output pin, from the earliest to the latest arc.",
        "The slow model is at "
        + conditions(headers["slow"])
        + " and the fast model at "
        + conditions(headers["fast"])
        + ".",
        "",
    ]
    periods = {corner: minimum_period(views / f"frx_{corner}.lib", "sym_clk") for corner in ("slow", "fast")}
    below = "below both grades' periods" if max(periods.values()) <= min(SYM_PERIODS) else "above a grade's period"
    lines += ["Setup, hold and clock to output count from the clock edge and do not depend on the period, so",
              "the same two models serve both grades. The models give ``sym_clk`` a minimum period of",
              f"{periods['slow']:.3f} ns at the slow corner and {periods['fast']:.3f} ns at the fast corner, {below}.", ""]
    if any(estimate.values()):
        lines += ["Figures marked as estimates rest on a typical-only SRAM model.", ""]
    lines += interface_tables(corners, estimate)
    lines += ["Pins and obstructions", "---------------------", ""]
    lines += lef_tables(views / "frx.lef")
    lines += ["Clock arrivals in the constraints", "---------------------------------", ""]
    lines += ["The functional constraints are written for each grade and corner (``frx_130_func_slow.sdc``,",
              "``frx_118_func_slow.sdc`` and their fast counterparts) with the grade's symbol clock period, and the",
              "shift constraints for each corner (``frx_shift_slow.sdc``, ``frx_shift_fast.sdc``). Each file counts",
              "the port budgets from these clock arrivals of its own corner, in ns after the edge at the",
              "clock pin, at the register nearest the mean arrival over the clock's registers. The early",
              "arrival goes into the -min delays and the late one into the -max delays, added at the",
              "inputs and taken off at the outputs. The arrivals are the same for both grades.", ""]
    lines += list_table(["Mode", "Clock", "Corner", "Early (ns)", "Late (ns)"], arrival_rows(views))
    lines += ["Libraries behind the views", "--------------------------", ""]
    lines += ["Each model was written with these Liberty files of the PDK (``libs.ref`` of ihp-sg13g2).", ""]
    lines += list_table(["View", "Cells", "Liberty file", "Conditions"], libraries)
    for corner, found in temperatures.items():
        if len(found) > 1:
            lines += [f"The {corner} view mixes the conditions {' and '.join(sorted(found))} of these files, as the",
                      "kit gives them. Its figures are those of the layout under exactly these models.", ""]
    if not any(estimate.values()):
        lines += ["Each SRAM model used is the kit's file for that corner, not its typical one, so no figure",
                  "above rests on a typical-only SRAM model.", ""]
    Path(args.output).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
