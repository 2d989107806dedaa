#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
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


def cell_areas():
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    return {name: float(width) * float(height) for name, width, height in
            re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", lef.read_text(), re.S | re.M)}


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
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)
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
        if component["master"].startswith("RM_") and re.match(rf"^{prefix}[./]u_macro$", name.replace("\\", "")):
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
    flops = {name for name, component in design.components.items() if component["master"] in SCAN_FLOPS}
    seen = set()
    for chain in range(chains):
        driver, inverted = source(design, design.net_of.get(("PIN", f"scan_out[{chain}]")))
        members = []
        while driver is not None and driver[0] in flops and driver[0] not in members:
            members.append(driver[0])
            driver, flip = source(design, design.net_of.get((driver[0], "SCD")))
            inverted ^= flip
        members.reverse()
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
    expect(seen == flops, f"{len(flops - seen)} scan flops in no chain")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--netlist", help="synthesized netlist for the starting utilization")
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()
    failures = check(Design(arguments.def_file), read_settings(arguments.settings), arguments.netlist)
    for failure in failures:
        print(f"floorplan check: {failure}")
    if arguments.expect_failure:
        print("floorplan check: failed as expected" if failures else "floorplan check: a bad floorplan passed")
        sys.exit(0 if failures else 1)
    print(f"floorplan check: {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
