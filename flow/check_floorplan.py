#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
EDGES = [
    (r"^sym_clk$", "west"),
    (r"^sym_", "west"),
    (r"^ldpc_", "east"),
    (r"^dfr_", "north"),
    (r"^(cfg_|bist_|scan_|test_mode$)", "south"),
]
COLUMNS = {
    "west": ["u_bank_3", "u_bank_2", "u_bank_1", "u_bank_0"],
    "east": ["u_bchbuf_1", "u_bchbuf_0", "u_bank_5", "u_bank_4"],
}
MACRO_SIZES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
}


def cell_lef():
    return (Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef").read_text()


def cell_sizes():
    return {name: (float(width), float(height)) for name, width, height in
            re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", cell_lef(), re.S | re.M)}


def cell_areas():
    return {name: width * height for name, (width, height) in cell_sizes().items()}


def signal_pins(master):
    """Input and output signal pins of a standard cell, from its LEF view."""
    body = re.search(rf"^MACRO {master}\n(.*?)^END {master}$", cell_lef(), re.S | re.M).group(1)
    pins = {"INPUT": [], "OUTPUT": []}
    for name, text in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", text).group(1)
        if direction in pins and not re.search(r"USE (POWER|GROUND)", text):
            pins[direction].append(name)
    return pins


def library_path(settings, name):
    """A path of the settings, with the kit's root and the settings' own variables filled in."""
    path = settings[name].replace("$::env(PDK_ROOT)", os.environ["PDK_ROOT"])
    return Path(re.sub(r"\$(\w+)", lambda match: str(library_path(settings, match.group(1))), path))


def fanout_limits(path, cells):
    """Fanout limit of each cell's output pins: the pin's max_fanout, else the library's default_max_fanout."""
    text = Path(path).read_text()
    default = re.search(r"^\s*default_max_fanout\s*:\s*([0-9.]+)\s*;", text, re.M)
    limits = {}
    for cell in cells:
        body = re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{(.*?)^  \}}", text, re.S | re.M)
        if body is None:
            raise ValueError(f"{path} has no cell {cell}")
        own = re.search(r"^\s*max_fanout\s*:\s*([0-9.]+)\s*;", body.group(1), re.M)
        if own is None and default is None:
            raise ValueError(f"{path} gives {cell} no fanout limit")
        limits[cell] = float((own or default).group(1))
    return limits


def netlist_area(path, scan_map):
    """Cell and macro area of a synthesized netlist, with each flop counted at its scan twin's area."""
    sizes = cell_areas()
    cells = macros = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        if master in MACRO_SIZES:
            macros += MACRO_SIZES[master][0] * MACRO_SIZES[master][1]
        else:
            cells += sizes[scan_map.get(master, master)]
    return cells, macros


def read_settings(path):
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*?)\}|([^\n]+))$", Path(path).read_text(), re.M | re.S):
        settings[name] = " ".join(braced.split()) if braced else plain.strip()
    return settings


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def records(section):
    return [" ".join(item.split()) for item in re.split(r"^\s*- ", section, flags=re.M)[1:]]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        part = sections(text)
        self.components = {}
        for record in records(part["COMPONENTS"]):
            fields = record.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", record)
            self.components[fields[0]] = {
                "master": fields[1],
                "location": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None,
                "orientation": place.group(4) if place else None,
            }
        self.pins = {}
        for record in records(part["PINS"]):
            name = record.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", record)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", record)
            use = re.search(r"\+ USE (\S+)", record)
            direction = re.search(r"\+ DIRECTION (\S+)", record)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
            }
        self.nets = {}
        for record in records(part["NETS"]):
            name = record.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", part["SPECIALNETS"]))
        self.blockages = records(part["BLOCKAGES"])
        self.rows = [tuple(float(value) / self.dbu for value in match) for match in
                     re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M)]
        self.net_of = {}
        for net, terminals in self.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (instance, pin)
        return None


# buffers and the delay cells that hold repair adds on chain links
REPEATERS = ("sg13g2_buf", "sg13g2_dlygate")


def source(design, net):
    """Driver of a net behind any mix of repeaters and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(64):
        driver = design.driver(net) if net else None
        if driver is None or driver[0] == "PIN":
            return driver, inverted
        master = design.components[driver[0]]["master"]
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
        elif not master.startswith(REPEATERS):
            return driver, inverted
        net = design.net_of.get((driver[0], "A"))
    return None, inverted


def macro_box(design, name):
    component = design.components[name]
    width, height = MACRO_SIZES[component["master"]]
    x, y = component["location"]
    return (x, y, x + width, y + height)


def find_macro(design, prefix):
    for name, component in design.components.items():
        if component["master"].startswith("RM_") and re.match(rf"^(?:u_frx[./])?{prefix}[./]u_macro$", name.replace("\\", "")):
            return name
    return None


def clock_root(design, instance):
    for _ in range(16):
        net = design.net_of.get((instance, "CLK")) or design.net_of.get((instance, "A"))
        if net is None:
            return None
        source = design.driver(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        instance = source[0]
    return None


CLOCK_PORTS = ("sym_clk", "cfg_clk")


def clock_nets(design):
    """Nets from the clock ports through buffers, inverters and clock gates."""
    loads = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
    found = set()
    pending = [design.net_of[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in design.net_of]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = design.components[instance]["master"]
            passing = (master.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A") or \
                ("lgcp" in master and pin == "CLK")
            if passing:
                pending += [design.net_of[(instance, output)] for output in ("X", "Y", "GCLK")
                            if (instance, output) in design.net_of]
    return found


def tcl_pairs(text):
    return {key: value.strip("{}").split() for key, value in re.findall(r"(\S+)\s+(\{[^}]*\}|\S+)", text)}


def group_tie(driver, prefix, group):
    """The value of a driver that is one of a spare group's tie cells, else None."""
    if driver is None or not re.fullmatch(rf"{prefix}{group}_tie(lo|hi)_\d+", driver[0]):
        return None
    return {"L_LO": "low", "L_HI": "high"}.get(driver[1])


def used_spares(design, prefix):
    """Spares that an ECO took: any input off its group's ties, or for a flip-flop its clock."""
    inputs = {}
    used = set()
    for name, component in design.components.items():
        match = re.match(rf"{prefix}(\d+)_([a-z0-9]+)_", name)
        if not match:
            continue
        if component["master"] not in inputs:
            inputs[component["master"]] = signal_pins(component["master"])["INPUT"]
        pins = ["CLK"] if match.group(2) == "flop" else inputs[component["master"]]
        if any(group_tie(design.driver(design.net_of.get((name, pin))), prefix, match.group(1)) is None for pin in pins):
            used.add(name)
    return used


def check_spares(design, settings, expect, used):
    """Spare groups: cells by kind and reach; unused spares with tied inputs, open outputs and no clock net."""
    prefix = settings["spare_prefix"]
    words = settings["spare_cells"].split()
    wanted = {kind: (master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])}
    high_pins = tcl_pairs(settings["spare_high_pins"])
    groups = {}
    for name, component in design.components.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(rf"{prefix}(\d+)_([a-z0-9]+)_(\d+)", name)
        if not match:
            expect(False, f"spare {name} has no group, kind and number in its name")
            continue
        groups.setdefault(int(match.group(1)), []).append((match.group(2), name))
    expect(bool(groups), "no spare cells")
    if not groups:
        return
    missing = sorted(set(range(max(groups) + 1)) - set(groups))
    expect(not missing, f"spare groups {missing} missing")

    # cells by kind in every group
    for group, members in sorted(groups.items()):
        for kind, (master, count) in wanted.items():
            found = [name for member_kind, name in members if member_kind == kind]
            masters = {design.components[name]["master"] for name in found}
            expect(len(found) == count and masters <= {master},
                   f"spare group {group} has {len(found)} {kind} ({', '.join(sorted(masters))}), not {count} {master}")
        extra = sorted({kind for kind, _ in members} - set(wanted))
        expect(not extra, f"spare group {group} has cells of no kind in the settings: {extra}")

    # unused spares: inputs on the tie of their value in their own group, outputs open, no pin on a clock net
    pins = {master: signal_pins(master) for master, _ in wanted.values()}
    clocks = clock_nets(design)
    untied, driven, clocked, floating = [], [], [], []
    for group, members in groups.items():
        for kind, name in members:
            master = design.components[name]["master"]
            if master not in pins:
                pins[master] = signal_pins(master)
            if name in used:
                floating += [f"{name}/{pin}" for pin in pins[master]["INPUT"] if design.net_of.get((name, pin)) is None]
                continue
            for pin in pins[master]["INPUT"]:
                value = "high" if pin in high_pins.get(kind, []) else "low"
                net = design.net_of.get((name, pin))
                if net is None or group_tie(design.driver(net), prefix, group) != value:
                    untied.append(f"{name}/{pin}")
                if net in clocks:
                    clocked.append(f"{name}/{pin}")
            for pin in pins[master]["OUTPUT"]:
                net = design.net_of.get((name, pin))
                if net is None:
                    continue
                if net in clocks:
                    clocked.append(f"{name}/{pin}")
                if kind in ("tielo", "tiehi"):
                    strangers = [instance for instance, _ in design.nets[net]
                                 if not instance.startswith(f"{prefix}{group}_")]
                    if strangers:
                        driven.append(f"{name}/{pin} drives {strangers[0]}")
                elif len(design.nets[net]) > 1:
                    driven.append(f"{name}/{pin}")
    expect(not untied, f"{len(untied)} spare inputs not on their group's tie, such as {untied[:3]}")
    expect(not driven, f"{len(driven)} spare outputs connected, such as {driven[:3]}")
    expect(not clocked, f"{len(clocked)} spare pins on a clock net, such as {clocked[:3]}")
    expect(not floating, f"{len(floating)} inputs of used spares unconnected, such as {floating[:3]}")

    # every standard cell within reach of the centre of a group
    sizes = cell_sizes()

    def centre(name):
        x, y = design.components[name]["location"]
        width, height = sizes.get(design.components[name]["master"], (0.0, 0.0))
        return x + width / 2, y + height / 2

    centres = []
    for members in groups.values():
        points = [centre(name) for _, name in members if design.components[name]["location"]]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    farthest, far_cell = 0.0, None
    for name, component in design.components.items():
        master = component["master"]
        if name.startswith(prefix) or component["location"] is None or not master.startswith("sg13g2_") or \
                master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = centre(name)
        nearest = min((gx - x) ** 2 + (gy - y) ** 2 for gx, gy in centres)
        if nearest > farthest:
            farthest, far_cell = nearest, name
    farthest **= 0.5
    reach = float(settings["spare_reach_um"])
    expect(farthest <= reach, f"{far_cell} lies {farthest:.1f} um from the nearest spare group, over {reach:.0f} um")
    cells = sum(len(members) for members in groups.values())
    print(f"spares: {len(groups)} groups, {cells} cells, every standard cell within {farthest:.1f} um of a group "
          f"(limit {reach:.0f} um, farthest {far_cell})")
    kinds = Counter(kind for members in groups.values() for kind, name in members if name in used)
    detail = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"spares: {len(used)} used{f' ({detail})' if used else ''}, {cells - len(used)} unused")


TIE_CELLS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def check_ties(design, settings, expect):
    """Every tie cell within the library's fanout limit, which the timer leaves unchecked on tie nets."""
    try:
        limits = fanout_limits(library_path(settings, "slow_lib"), TIE_CELLS)
    except (KeyError, OSError, ValueError) as error:
        expect(False, f"no fanout limit for the tie cells: {error}")
        return
    over, loads = [], {}
    for name, component in design.components.items():
        pin = TIE_CELLS.get(component["master"])
        if pin is None:
            continue
        net = design.net_of.get((name, pin))
        loads[name] = len(design.nets[net]) - 1 if net else 0
        if loads[name] > limits[component["master"]]:
            over.append(f"{name} drives {loads[name]}")
    expect(not over, f"{len(over)} tie cells over the fanout limit of {min(limits.values()):g}, such as {over[:3]}")
    if loads:
        most = max(loads, key=loads.get)
        print(f"ties: {len(loads)} tie cells, at most {loads[most]} loads ({most}), limit {min(limits.values()):g}")


def id_version(path=Path(__file__).resolve().parent.parent / "rtl/frx_regs.sv"):
    """Low byte of the ID that the register file reads out."""
    value = re.search(r"ID_VALUE = 32'h([0-9A-Fa-f_]+);", path.read_text()).group(1)
    return int(value.replace("_", ""), 16) & 0xFF


def check_version_row(design, settings, expect, version):
    """The ID's version byte: a tie-high and a tie-low abutting for each bit, the bit's net on the one of its value."""
    ties = {}
    for name, component in design.components.items():
        match = re.match(settings["version_tie_pattern"], name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = name
    expect(len(ties) == 16 and {bit for bit, _ in ties} == set(range(8)),
           f"version row has {len(ties)} tie cells, not a tie-high and a tie-low for each of 8 bits")
    sizes = cell_sizes()
    masters = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
    wrong = []
    for bit in range(8):
        if (bit, "high") not in ties or (bit, "low") not in ties:
            continue
        for side, (master, _) in masters.items():
            found = design.components[ties[(bit, side)]]["master"]
            expect(found == master, f"version bit {bit} {side} tie is {found}, not {master}")
        high, low = (design.components[ties[(bit, side)]] for side in ("high", "low"))
        if high["location"] is None or low["location"] is None:
            expect(False, f"version bit {bit} is not placed")
            continue
        (hx, hy), (lx, ly) = high["location"], low["location"]
        abutting = abs(hy - ly) < 0.001 and (abs(hx + sizes[high["master"]][0] - lx) < 0.001 or
                                             abs(lx + sizes[low["master"]][0] - hx) < 0.001)
        expect(abutting, f"version bit {bit}: ties at ({hx:.2f}, {hy:.2f}) and ({lx:.2f}, {ly:.2f}) do not abut")
        value = "high" if version >> bit & 1 else "low"
        loaded = []
        for side, (_, pin) in masters.items():
            net = design.net_of.get((ties[(bit, side)], pin))
            if net and len(design.nets[net]) > 1:
                loaded.append(side)
        if loaded != [value]:
            wrong.append(f"{bit} on {' and '.join(loaded) or 'neither'}")
    expect(not wrong, f"version bits not wired for 0x{version:02X}: {', '.join(wrong)}")
    if len(ties) == 16:
        xs = [design.components[name]["location"][0] for name in ties.values() if design.components[name]["location"]]
        ys = [design.components[name]["location"][1] for name in ties.values() if design.components[name]["location"]]
        if xs:
            print(f"version row: 16 ties at ({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}) um, "
                  f"wired for 0x{version:02X}")


def check(design, settings, netlist):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    core = None
    if design.rows:
        xs = [row[0] for row in design.rows] + [row[0] + row[2] * row[3] for row in design.rows]
        ys = [row[1] for row in design.rows]
        height = float(settings.get("row_height_um", 3.78))
        core = (min(xs), min(ys), max(xs), max(ys) + height)
    expect(core is not None, "no rows")
    if failures:
        return failures
    x0, y0, x1, y1 = design.die[0] + float(settings["core_margin_x_um"]), design.die[1] + float(settings["core_margin_y_um"]), \
        design.die[2] - float(settings["core_margin_x_um"]), design.die[3] - float(settings["core_margin_y_um"])
    core_width, core_height = x1 - x0, y1 - y0

    # outline, fixed at rtl freeze
    for name, value in (("core_width_um", core_width), ("core_height_um", core_height),
                        ("die_width_um", design.die[2] - design.die[0]), ("die_height_um", design.die[3] - design.die[1])):
        expect(abs(value - float(settings[name])) < 0.01, f"{name} {value:.2f} against {settings[name]}")
    aspect = core_width / core_height
    expect(abs(aspect - float(settings["core_aspect"])) < 0.01, f"core aspect {aspect:.3f}")
    macros = [name for name, component in design.components.items() if component["master"].startswith("RM_")]
    if netlist:
        words = settings["scan_map"].split()
        cells, macro_area = netlist_area(netlist, dict(zip(words[0::2], words[1::2])))
        utilization = (cells + macro_area) / (core_width * core_height)
        target = float(settings["core_utilization"])
        tolerance = float(settings["core_utilization_tolerance"])
        expect(abs(utilization - target) <= tolerance,
               f"starting utilization {utilization:.3f} against {target} +- {tolerance}")
        print(f"starting utilization: {utilization:.3f} ({cells:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, {len(macros)} macros")

    # macros: columns, orientation, flush edges
    expect(len(macros) == 8, f"{len(macros)} macros")
    for side, names in COLUMNS.items():
        top = y1
        for index, prefix in enumerate(names):
            name = find_macro(design, prefix)
            if name is None:
                failures.append(f"{prefix} missing")
                continue
            box = macro_box(design, name)
            orientation = ORIENTATION.get(design.components[name]["orientation"])
            expected = "R0" if index % 2 == 0 else "MX"
            expect(orientation == expected, f"{prefix} is {orientation}, not {expected}")
            edge = box[0] - x0 if side == "west" else x1 - box[2]
            expect(abs(edge) < 0.01, f"{prefix} stands {edge:.2f} um off the {side} core edge")
            if index == 0:
                expect(abs(box[3] - top) < 0.01, f"{prefix} stands {top - box[3]:.2f} um below the top core edge")

    # keep-outs
    halo = float(settings["macro_halo_um"])
    boxes = [macro_box(design, name) for name in macros]
    intruders = []
    for name, component in design.components.items():
        if component["master"].startswith("RM_") or component["location"] is None:
            continue
        x, y = component["location"]
        for box in boxes:
            if box[0] - halo < x < box[2] + halo and box[1] - halo < y < box[3] + halo:
                intruders.append(name)
                break
    expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")
    soft = [block for block in design.blockages if "PLACEMENT" in block and "SOFT" in block]
    expect(len(soft) == 4, f"{len(soft)} soft blockages at channel mouths, not 4")

    # pins by edge
    tolerance = 1.0
    for pin, data in design.pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        name = pin.replace("\\", "")
        edge = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if data["location"] is None or edge is None:
            failures.append(f"pin {name} unplaced or without an edge")
            continue
        x, y = data["location"]
        actual = "west" if x < design.die[0] + tolerance else "east" if x > design.die[2] - tolerance else \
            "south" if y < design.die[1] + tolerance else "north" if y > design.die[3] - tolerance else "inside"
        expect(actual == edge, f"pin {name} on the {actual} edge, not {edge}")
        if name == "sym_clk":
            expect(y - design.die[1] <= 50.0, f"sym_clk {y - design.die[1]:.1f} um from the southwest corner")

    # symbol pins in the front-end band below the west column
    lowest = find_macro(design, COLUMNS["west"][-1])
    if lowest is not None:
        band_top = macro_box(design, lowest)[1]
        symbols = {name.replace("\\", ""): data for name, data in design.pins.items() if name.replace("\\", "").startswith("sym_")}
        above = sorted(name for name, data in symbols.items() if data["location"] and data["location"][1] > band_top)
        expect(not above, f"{len(above)} symbol pins above the front-end band, which ends at {band_top:.1f} um, such as {above[:3]}")
        lanes = sum(1 for name in symbols if name.startswith("sym_iq["))
        print(f"pins: {len(symbols)} symbol pins, {lanes} of them sym_iq, in the front-end band below {band_top:.1f} um")

    # layers
    expect(settings["signal_layers"] == "Metal1-Metal5", f"signal layers {settings['signal_layers']}")
    signal_layers = {f"Metal{index}" for index in range(1, 6)}
    for pin, data in design.pins.items():
        if data["use"] not in ("POWER", "GROUND"):
            expect(data["layer"] in signal_layers, f"pin {pin} on {data['layer']}")
    expect("TopMetal2" not in design.special_layers, "supply wires on TopMetal2")
    expect("TopMetal1" in design.special_layers, "no TopMetal1 supply straps")
    expect("Metal5" in design.special_layers, "no Metal5 supply straps")

    # scan chains, traced back from each scan output; repair may put buffers and inverters on any link
    chains = int(settings["scan_chain_count"])
    cfg_chain = int(settings["scan_cfg_chain"])
    prefix = settings["spare_prefix"]
    used = used_spares(design, prefix)
    flops = {name for name, component in design.components.items() if component["master"] in SCAN_FLOPS}
    spare_flops = {name for name in flops if name.startswith(prefix) and name not in used}
    seen = set()
    for chain in range(chains):
        driver, inverted = source(design, design.net_of.get(("PIN", f"scan_out[{chain}]")))
        members = []
        while driver is not None and driver[0] in flops and driver[0] not in members:
            members.append(driver[0])
            driver, flip = source(design, design.net_of.get((driver[0], "SCD")))
            inverted ^= flip
        members.reverse()
        on_chain = [member for member in members if member in spare_flops]
        expect(not on_chain, f"spare {', '.join(on_chain)} sits on chain {chain}")
        expect(bool(members), f"chain {chain} is empty")
        if not members:
            continue
        expect(driver == ("PIN", f"scan_in[{chain}]"),
               f"chain {chain} does not start at scan_in[{chain}] but at {driver} before {members[0]}")
        clocks = {clock_root(design, member) for member in members}
        wanted = "cfg_clk" if chain == cfg_chain else "sym_clk"
        expect(clocks == {wanted}, f"chain {chain} on clocks {sorted(map(str, clocks))}, not {wanted}")
        last = members[-1]
        data_driver, _ = source(design, design.net_of.get((last, "D")))
        first_stage = data_driver is not None and (
            (data_driver[0] == "PIN" and data_driver[1] in settings["asynchronous_ports"].split()) or
            (data_driver[0] in flops and clock_root(design, data_driver[0]) != wanted))
        expect(not first_stage, f"chain {chain} ends on a synchronizer's first stage {last}")
        reset_driver, _ = source(design, design.net_of.get((last, "RESET_B")))
        no_reset = reset_driver is None or (
            reset_driver[0] != "PIN" and design.components[reset_driver[0]]["master"].startswith("sg13g2_tie"))
        expect(not no_reset, f"chain {chain} ends on {last}, which has no reset")
        seen.update(members)
        print(f"chain {chain}: {len(members)} flops on {wanted}{', inverting' if inverted else ''}, ends at {last}")
    unchained = sorted(flops - spare_flops - used - seen)
    expect(not unchained, f"{len(unchained)} scan flops in no chain, such as {unchained[:3]}")

    # a used spare flip-flop is a design flop, so it must be on a chain
    used_flops = sorted(flops & used)
    off_chain = [name for name in used_flops if name not in seen]
    expect(not off_chain, f"used spare {', '.join(off_chain)} sits on no chain")
    print(f"scan: {len(used_flops) - len(off_chain)} used spare flops on a chain, "
          f"{len(spare_flops - seen)} unused spare flops in no chain")

    check_spares(design, settings, expect, used)
    check_ties(design, settings, expect)
    check_version_row(design, settings, expect, id_version())
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--level", default=os.environ.get("FLOW_LEVEL", "frx"),
                        help="a level other than frx adds its own settings file (settings_LEVEL.tcl)")
    parser.add_argument("--netlist", help="synthesized netlist for the starting utilization")
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    if arguments.level != "frx":
        settings.update(read_settings(Path(arguments.settings).with_name(f"settings_{arguments.level}.tcl")))
    failures = check(Design(arguments.def_file), settings, arguments.netlist)
    for failure in failures:
        print(f"floorplan check: {failure}")
    if arguments.expect_failure:
        print("floorplan check: failed as expected" if failures else "floorplan check: a bad floorplan passed")
        sys.exit(0 if failures else 1)
    print(f"floorplan check: {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
