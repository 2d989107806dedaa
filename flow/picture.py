import os
import re
from collections import Counter, defaultdict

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
for line in open(os.environ["PICTURE_DEF"]):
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

# shapes in a layout of their own, one layer a colour
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell(design)
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
strap_layers = {("VDD", "TopMetal1"): layout.layer(101, 0), ("VSS", "TopMetal1"): layout.layer(102, 0),
                ("VDD", "Metal5"): layout.layer(103, 0), ("VSS", "Metal5"): layout.layer(103, 0)}
pin_layer = layout.layer(104, 0)
outline_layer = layout.layer(105, 0)
text_layer = layout.layer(106, 0)
spare_layer = layout.layer(110, 0)
version_layer = layout.layer(111, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def centre(master, x, y, orientation):
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2



for name, (master, x, y, orientation) in cells.items():
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in sram_macros:
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        label = pya.DText(instance_of(name), pya.DTrans(x + width / 2, y + height / 2))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    elif name in unit:
        top.shapes(unit_layers[unit[name]]).insert(box(x, y, x + width, y + height))

# spare groups as squares a few pixels wide at the centre of their cells, since at true size they would not show
dot = 12.0
for names in spare_groups.values():
    points = [centre(*cells[name]) for name in names]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    top.shapes(spare_layer).insert(box(x - dot, y - dot, x + dot, y + dot))

# the version row as a bar around its cells, widened as the spare groups are
if version_row:
    xs = [cells[name][1] for name in version_row]
    ys = [cells[name][2] for name in version_row]
    top.shapes(version_layer).insert(box(min(xs) - dot, min(ys) - dot, max(xs) + dot, max(ys) + dot))

# straps as hairlines along their centres, since at their drawn width they hide the cells
for net, layer, width, x1, y1, x2, y2 in stripes:
    top.shapes(strap_layers[(net, layer)]).insert(box(x1 - 0.5, y1 - 0.5, x2 + 0.5, y2 + 0.5))

x1, y1, x2, y2 = die
top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                                            pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 3.0))

# pins drawn as ticks into the die, far larger than their shapes, so that they show at this scale
tick = 25.0
for name, x, y in pins:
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
    top.shapes(pin_layer).insert(shape)
    if name == "sym_clk":
        top.shapes(text_layer).insert(pya.DText("sym_clk", pya.DTrans(x1 + tick + 8, y)))

# legend to the right of the die
# a unit that the level does not have, such as the second lane of frx, stays out of the legend
drawn = set(unit.values())
legend = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(units) if index in drawn]
legend += [("SRAM macro", macro_layer), ("VDD strap, TopMetal1", strap_layers[("VDD", "TopMetal1")]),
           ("VSS strap, TopMetal1", strap_layers[("VSS", "TopMetal1")]),
           ("Supply strap, Metal5", strap_layers[("VDD", "Metal5")]), ("Signal pin", pin_layer),
           (f"Spare cell group ({len(spare_groups)})", spare_layer),
           (f"ID version tie row ({len(version_row)} cells)", version_layer)]
step = (y2 - y1) / (len(legend) + 1)
left = x2 + 80.0
for row, (name, layer) in enumerate(legend):
    y = y2 - (row + 1) * step
    top.shapes(layer).insert(box(left, y - 35.0, left + 70.0, y + 35.0))
    text = pya.DText(name, pya.DTrans(left + 110.0, y))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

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


for (_, _, color), layer in zip(units, unit_layers):
    show(layer, color, color)
show(macro_layer, 0xCFCFCF, 0x404040, width=2)
show(strap_layers[("VDD", "Metal5")], 0x8F8F8F, 0x8F8F8F)
show(strap_layers[("VDD", "TopMetal1")], 0xB00000, 0xB00000)
show(strap_layers[("VSS", "TopMetal1")], 0x1F1FA0, 0x1F1FA0)
show(pin_layer, 0x000000, 0x000000)
show(outline_layer, 0x000000, 0x000000)
show(text_layer, 0xFFFFFF, 0xFFFFFF)
show(spare_layer, 0xE000E0, 0x000000)
show(version_layer, 0x00C0C0, 0x000000)

view.zoom_box(pya.DBox(x1 - 30.0, y1 - 30.0, left + 800.0, y2 + 30.0))
view.save_image(os.environ["PICTURE_PNG"], 1300, 700)
placed = sum(1 for name in standard if name in unit) - named - connected
print(f"picture: {len(standard)} standard cells, unit by name {named}, by nets {connected}, by place {placed}; "
      f"{len(stripes)} straps, {len(pins)} pins, {len(spare_groups)} spare groups of {len(spares)} cells, "
      f"version row of {len(version_row)} cells, "
      f"written to {os.environ['PICTURE_PNG']}")
