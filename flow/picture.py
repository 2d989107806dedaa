import os
import re
from collections import Counter, defaultdict
from types import SimpleNamespace

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# units of the specification's size table, by instance name
units = [
    ("Symbol input", ["u_sym_in"], 0xE15759),
    ("Header decoder", ["u_hdr_dec"], 0xF28E2B),
    ("Tracking", ["u_track"], 0xEDC948),
    ("Demapper lane", ["u_lane_0"], 0x59A14F),
    ("Second demapper lane", ["g_lane_1.u_lane_1"], 0x2E6B2A),
    ("Deinterleaver", ["u_dint_ctl", "u_dint_rd", "u_dint_wr"], 0x4E79A7),
    ("BCH decoder", ["u_bch_bm", "u_bch_chien", "u_bch_out", "u_bch_syn"], 0xB07AA1),
    ("Registers and resets", ["u_regs", "u_rst_cfg", "u_rst_sym"], 0x76B7B2),
    ("Memory test", ["u_bist"], 0xFF9DA7),
    ("SRAM wrappers", ["u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3", "u_bank_4", "u_bank_5",
                       "u_bchbuf_0", "u_bchbuf_1"], 0x9C755F),
]
unit_of_instance = {instance: index for index, (_, instances, _) in enumerate(units) for instance in instances}


# the unit instance of a cell, below the two-lane wrapper where there is one
def instance_of(name):
    match = re.match(r"(?:u_frx\.)?((?:g_lane_1\.)?[^.]+)\.", name)
    return match.group(1) if match else name

# cell sizes from the lef views
sizes = {}
for name in ["sg13g2_stdcell.lef"] + [macro + ".lef" for macro in sram_macros]:
    macro = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def read_routed(path):
    # routed def: placement, pins, supply straps and the cells on each net
    placement = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    scale = 1000.0
    die = None
    design = "frx"
    cells = {}
    pins = []
    stripes = []
    nets = []
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "DIEAREA":
            die = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None

        # components and pins span lines up to their semicolon
        elif section in ("COMPONENTS", "PINS"):
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = placement.search(statement)
                if match:
                    name, master, x, y, orientation = match.groups()
                    cells[name] = (master, float(x) / scale, float(y) / scale, orientation)
            else:
                match = re.search(r"- (\S+) .*\+ USE SIGNAL.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    pins.append((match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale))
            statement = ""

        # straps are the wide stripes on Metal5 and TopMetal1; rails and via stacks are left out
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW) (Metal5|TopMetal1) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and int(match.group(2)) >= 2000:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes.append((net, layer, int(width) / scale, *(int(value) / scale for value in (x1, y1, x2, y2))))

        # the connections of a net come before its wires
        elif section == "NETS":
            if words[0] == "-":
                nets.append(re.findall(r"\( (\S+) \S+ \)", line))
            elif words[0] == "(":
                nets[-1] += re.findall(r"\( (\S+) \S+ \)", line)

    # registers name their unit; other cells take the unit most of their small nets lead to, then
    # the unit most common around them
    unit = {}
    for name in cells:
        instance = instance_of(name)
        if instance in unit_of_instance:
            unit[name] = unit_of_instance[instance]
    # spare cells are drawn as their groups, not as part of a unit
    spare_groups = defaultdict(list)
    for name in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            spare_groups[int(match.group(1))].append(name)
    spares = {name for names in spare_groups.values() for name in names}
    # the tie row of the ID's version byte is drawn apart too
    version_row = [name for name in cells if re.match(r"(?:u_frx\.)?u_regs\.u_version\.g_bit", name)]
    standard = [name for name, (master, *_) in cells.items()
                if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")) and name not in spares and name not in version_row]
    named = sum(1 for name in standard if name in unit)
    neighbours = defaultdict(list)
    for members in nets:
        members = [name for name in members if name != "PIN" and name in cells]
        if 2 <= len(members) <= 40:
            for name in members:
                neighbours[name].append(members)
    for _ in range(20):
        found = {}
        for name in standard:
            if name in unit:
                continue
            votes = Counter(unit[other] for members in neighbours[name] for other in members if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)

    connected = sum(1 for name in standard if name in unit) - named
    bin_um = 40.0
    by_bin = defaultdict(Counter)
    for name, index in unit.items():
        _, x, y, _ = cells[name]
        by_bin[(int(x // bin_um), int(y // bin_um))][index] += 1
    for name in standard:
        if name in unit:
            continue
        _, x, y, _ = cells[name]
        column, row = int(x // bin_um), int(y // bin_um)
        for reach in range(1, 20):
            votes = Counter()
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    votes.update(by_bin.get((i, j), {}))
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                break

    placed = sum(1 for name in standard if name in unit) - named - connected
    return SimpleNamespace(design=design, die=die, cells=cells, pins=pins, stripes=stripes, unit=unit,
                           spare_groups=spare_groups, spares=spares, version_row=version_row, standard=standard,
                           named=named, connected=connected, placed=placed)


# shapes in a layout of their own, one layer a colour
def add_layers(layout):
    return SimpleNamespace(
        units=[layout.layer(index + 1, 0) for index in range(len(units))],
        macro=layout.layer(100, 0),
        straps={("VDD", "TopMetal1"): layout.layer(101, 0), ("VSS", "TopMetal1"): layout.layer(102, 0),
                ("VDD", "Metal5"): layout.layer(103, 0), ("VSS", "Metal5"): layout.layer(103, 0)},
        pin=layout.layer(104, 0),
        outline=layout.layer(105, 0),
        text=layout.layer(106, 0),
        spare=layout.layer(110, 0),
        version=layout.layer(111, 0))


def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def centre(master, x, y, orientation):
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def draw(cell, layers, routed, labels=True, dot=12.0, tick=25.0, strap_layers=("Metal5", "TopMetal1")):
    cells = routed.cells
    unit = routed.unit
    for name, (master, x, y, orientation) in cells.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in sram_macros:
            cell.shapes(layers.macro).insert(box(x, y, x + width, y + height))
            if labels:
                label = pya.DText(instance_of(name), pya.DTrans(x + width / 2, y + height / 2))
                label.halign = pya.HAlign.HAlignCenter
                label.valign = pya.VAlign.VAlignCenter
                cell.shapes(layers.text).insert(label)
        elif name in unit:
            cell.shapes(layers.units[unit[name]]).insert(box(x, y, x + width, y + height))

    # spare groups as squares a few pixels wide at the centre of their cells, since at true size they would not show
    for names in routed.spare_groups.values():
        points = [centre(*cells[name]) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        cell.shapes(layers.spare).insert(box(x - dot, y - dot, x + dot, y + dot))

    # the version row as a bar around its cells, widened as the spare groups are
    if routed.version_row:
        xs = [cells[name][1] for name in routed.version_row]
        ys = [cells[name][2] for name in routed.version_row]
        cell.shapes(layers.version).insert(box(min(xs) - dot, min(ys) - dot, max(xs) + dot, max(ys) + dot))

    # straps as hairlines along their centres, since at their drawn width they hide the cells
    for net, layer, width, x1, y1, x2, y2 in routed.stripes:
        if layer not in strap_layers:
            continue
        cell.shapes(layers.straps[(net, layer)]).insert(box(x1 - 0.5, y1 - 0.5, x2 + 0.5, y2 + 0.5))

    x1, y1, x2, y2 = routed.die
    cell.shapes(layers.outline).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                                                  pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 3.0))

    # pins drawn as ticks into the die, far larger than their shapes, so that they show at this scale
    for name, x, y in routed.pins:
        gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(gaps, key=gaps.get)
        if side == "west":
            shape = box(x1, y - 1.5, x1 + tick, y + 1.5)
        elif side == "east":
            shape = box(x2 - tick, y - 1.5, x2, y + 1.5)
        elif side == "south":
            shape = box(x - 1.5, y1, x + 1.5, y1 + tick)
        else:
            shape = box(x - 1.5, y2 - tick, x + 1.5, y2)
        cell.shapes(layers.pin).insert(shape)
        if name == "sym_clk" and labels:
            cell.shapes(layers.text).insert(pya.DText("sym_clk", pya.DTrans(x1 + tick + 8, y)))


# a unit that no drawn level has, such as the second lane of frx, stays out of the legend
def legend_entries(layers, drawn, spare_text, version_text):
    entries = [(name, layers.units[index]) for index, (name, _, _) in enumerate(units) if index in drawn]
    entries += [("SRAM macro", layers.macro), ("VDD strap, TopMetal1", layers.straps[("VDD", "TopMetal1")]),
                ("VSS strap, TopMetal1", layers.straps[("VSS", "TopMetal1")]),
                ("Supply strap, Metal5", layers.straps[("VDD", "Metal5")]), ("Signal pin", layers.pin),
                (spare_text, layers.spare), (version_text, layers.version)]
    return entries


def draw_legend(cell, layers, entries, left, top, step, size):
    for row, (name, layer) in enumerate(entries):
        y = top - (row + 1) * step
        cell.shapes(layer).insert(box(left, y - size / 2, left + size, y + size / 2))
        text = pya.DText(name, pya.DTrans(left + size + 40.0, y))
        text.valign = pya.VAlign.VAlignCenter
        cell.shapes(layers.text).insert(text)


def save(layout, layers, zoom, path, image_width, image_height):
    view = pya.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.clear_layers()

    def show(layer_index, fill, frame, dither=0, width=1, transparent=False):
        info = layout.get_info(layer_index)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    for (_, _, color), layer in zip(units, layers.units):
        show(layer, color, color)
    show(layers.macro, 0xCFCFCF, 0x404040, width=2)
    show(layers.straps[("VDD", "Metal5")], 0x8F8F8F, 0x8F8F8F)
    show(layers.straps[("VDD", "TopMetal1")], 0xB00000, 0xB00000)
    show(layers.straps[("VSS", "TopMetal1")], 0x1F1FA0, 0x1F1FA0)
    show(layers.pin, 0x000000, 0x000000)
    show(layers.outline, 0x000000, 0x000000)
    show(layers.text, 0xFFFFFF, 0xFFFFFF)
    show(layers.spare, 0xE000E0, 0x000000)
    show(layers.version, 0x00C0C0, 0x000000)

    view.zoom_box(zoom)
    view.save_image(path, image_width, image_height)


if __name__ == "__main__":
    routed = read_routed(os.environ["PICTURE_DEF"])
    layout = pya.Layout()
    layout.dbu = 0.01
    top = layout.create_cell(routed.design)
    layers = add_layers(layout)
    draw(top, layers, routed)

    # legend to the right of the die
    x1, y1, x2, y2 = routed.die
    entries = legend_entries(layers, set(routed.unit.values()), f"Spare cell group ({len(routed.spare_groups)})",
                             f"ID version tie row ({len(routed.version_row)} cells)")
    left = x2 + 80.0
    draw_legend(top, layers, entries, left, y2, (y2 - y1) / (len(entries) + 1), 70.0)

    save(layout, layers, pya.DBox(x1 - 30.0, y1 - 30.0, left + 800.0, y2 + 30.0), os.environ["PICTURE_PNG"], 1300, 700)
    print(f"picture: {len(routed.standard)} standard cells, unit by name {routed.named}, by nets {routed.connected}, "
          f"by place {routed.placed}; {len(routed.stripes)} straps, {len(routed.pins)} pins, "
          f"{len(routed.spare_groups)} spare groups of {len(routed.spares)} cells, "
          f"version row of {len(routed.version_row)} cells, written to {os.environ['PICTURE_PNG']}")
