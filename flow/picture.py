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
    ("Deinterleaver", ["u_dint_ctl", "u_dint_rd", "u_dint_wr"], 0x4E79A7),
    ("BCH decoder", ["u_bch_bm", "u_bch_chien", "u_bch_out", "u_bch_syn"], 0xB07AA1),
    ("Registers and resets", ["u_regs", "u_rst_cfg", "u_rst_sym"], 0x76B7B2),
    ("Memory test", ["u_bist"], 0xFF9DA7),
    ("SRAM wrappers", ["u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3", "u_bank_4", "u_bank_5",
                       "u_bchbuf_0", "u_bchbuf_1"], 0x9C755F),
]
unit_of_instance = {instance: index for index, (_, instances, _) in enumerate(units) for instance in instances}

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
    instance = name.split(".")[0]
    if instance in unit_of_instance:
        unit[name] = unit_of_instance[instance]
standard = [name for name, (master, *_) in cells.items()
            if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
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

# eco changes by kind, fill cells left out
mark = os.environ.get("PICTURE_MARK")
kinds = [("New register", 0xD62728), ("Cone cell", 0x1F4FD8), ("Clock leaf buffer", 0x00A03C),
         ("Repair buffer", 0xFF8C00)]
marked = [[] for _ in kinds]
removed = set()
for line in open(mark) if mark else []:
    words = line.split()
    if words[:1] not in (["added"], ["removed"]) or words[2].startswith("sg13g2_fill") or words[1].startswith("FILLER_"):
        continue
    name = words[1]
    leaf = name.split(".")[-1]
    if words[0] == "removed":
        removed.add(name)
    elif words[2].startswith("sg13g2_sdf"):
        marked[0].append(name)
    elif leaf.startswith(("eco_frequency_", "eco_hold_mux_", "eco_input_")):
        marked[1].append(name)
    elif leaf.startswith("clkbuf_eco_"):
        marked[2].append(name)
    else:
        marked[3].append(name)

# removed cells are found where the start def had them
removed_at = {}
statement = ""
section = None
for line in open(os.environ["PICTURE_START"]) if removed else []:
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = "COMPONENTS"
    elif words[:1] == ["END"]:
        section = None
    elif section:
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = placement.search(statement)
        if match and match.group(1) in removed:
            name, master, x, y, orientation = match.groups()
            removed_at[name] = (master, float(x) / scale, float(y) / scale, orientation)
        statement = ""

# shapes in a layout of their own, one layer a colour
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("frx")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
strap_layers = {("VDD", "TopMetal1"): layout.layer(101, 0), ("VSS", "TopMetal1"): layout.layer(102, 0),
                ("VDD", "Metal5"): layout.layer(103, 0), ("VSS", "Metal5"): layout.layer(103, 0)}
pin_layer = layout.layer(104, 0)
outline_layer = layout.layer(105, 0)
text_layer = layout.layer(106, 0)
kind_layers = [layout.layer(110 + index, 0) for index in range(len(kinds))]
removed_layer = layout.layer(120, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def centre(master, x, y, orientation):
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def cross(layer, x, y, size):
    for sign in (1, -1):
        top.shapes(layer).insert(pya.DPath([pya.DPoint(x - size, y - sign * size),
                                            pya.DPoint(x + size, y + sign * size)], size / 2))


for name, (master, x, y, orientation) in cells.items():
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in sram_macros:
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        label = pya.DText(name.split(".")[0], pya.DTrans(x + width / 2, y + height / 2))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    elif name in unit:
        top.shapes(unit_layers[unit[name]]).insert(box(x, y, x + width, y + height))

# marked cells as squares and crosses a few pixels wide, since at true size they would not show
dot = 7.0
missing = 0
for layer, names in zip(kind_layers, marked):
    for name in names:
        if name not in cells:
            missing += 1
            continue
        x, y = centre(*cells[name])
        top.shapes(layer).insert(box(x - dot, y - dot, x + dot, y + dot))
for name in removed_at:
    cross(removed_layer, *centre(*removed_at[name]), dot)
missing += len(removed) - len(removed_at)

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
legend = []
if mark:
    legend += [(f"{name} ({len(names)})", layer) for (name, _), names, layer in zip(kinds, marked, kind_layers)]
    legend += [(f"Removed cell ({len(removed)})", removed_layer)]
legend += [(name, unit_layers[index]) for index, (name, _, _) in enumerate(units)]
legend += [("SRAM macro", macro_layer), ("VDD strap, TopMetal1", strap_layers[("VDD", "TopMetal1")]),
           ("VSS strap, TopMetal1", strap_layers[("VSS", "TopMetal1")]),
           ("Supply strap, Metal5", strap_layers[("VDD", "Metal5")]), ("Signal pin", pin_layer)]
step = (y2 - y1) / (len(legend) + 1)
left = x2 + 80.0
for row, (name, layer) in enumerate(legend):
    y = y2 - (row + 1) * step
    if layer == removed_layer:
        cross(layer, left + 35.0, y, 30.0)
    else:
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


# the block is greyed when cells are marked
def pale(color):
    if not mark:
        return color
    channels = [255 - (255 - ((color >> shift) & 0xFF)) * 3 // 10 for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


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
    show(layer, pale(color), pale(color))
show(macro_layer, pale(0xCFCFCF), pale(0x404040), width=2)
show(strap_layers[("VDD", "Metal5")], pale(0x8F8F8F), pale(0x8F8F8F))
show(strap_layers[("VDD", "TopMetal1")], pale(0xB00000), pale(0xB00000))
show(strap_layers[("VSS", "TopMetal1")], pale(0x1F1FA0), pale(0x1F1FA0))
show(pin_layer, pale(0x000000), pale(0x000000))
show(outline_layer, 0x000000, 0x000000)
show(text_layer, 0xFFFFFF, 0xFFFFFF)

# later layers are drawn over earlier ones, so the removed cells and the large cone group go first and the
# few clock buffers last
show(removed_layer, 0x000000, 0x000000)
for kind in (1, 3, 0, 2):
    show(kind_layers[kind], kinds[kind][1], kinds[kind][1])

view.zoom_box(pya.DBox(x1 - 30.0, y1 - 30.0, left + 800.0, y2 + 30.0))
if mark:
    view.save_image(os.environ["PICTURE_PNG"], 1000, 545)
else:
    view.save_image(os.environ["PICTURE_PNG"], 1300, 700)
placed = sum(1 for name in standard if name in unit) - named - connected
print(f"picture: {len(standard)} standard cells, unit by name {named}, by nets {connected}, by place {placed}; "
      f"{len(stripes)} straps, {len(pins)} pins, written to {os.environ['PICTURE_PNG']}")
if mark:
    print(f"picture: marked {', '.join(f'{len(names)} {name.lower()}' for (name, _), names in zip(kinds, marked))}, "
          f"{len(removed)} removed; {missing} not found")
