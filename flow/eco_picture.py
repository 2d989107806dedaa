import os
import re
from collections import defaultdict

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
prefix = "eco_ldpc_stall_"

# new nets by function, matched on the name after the prefix
functions = [
    ("Flag clock", r"clock$", 0xF28E2B),
    ("Counter clear to the flag", r"clear", 0x1F5FBF),
    ("STATUS select", r"status_(index|select)", 0x2CA02C),
    ("ID bits", r"id_", 0x9B3FB5),
    ("Flag to the read word", r"flag|ready_low|status_bit", 0xD62728),
]

# close view titles
roles = {42: "flag register and clock", 7: "STATUS bit 5", 6: "ID bits"}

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

# used spares and their purpose
used = {}
for line in open(os.environ["PICTURE_SPARES"]):
    words = line.split()
    if words:
        used[words[0]] = " ".join(words[4:])

# routed def: placement and the wires of the new nets
placement = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
scale = 1000.0
die = None
cells = {}
new_nets = set()
wires = defaultdict(list)
section = None
statement = ""
net = ""
for line in open(os.environ["PICTURE_DEF"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        scale = float(words[3])
    elif words[0] == "DIEAREA":
        die = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END":
        section = None

    elif section == "COMPONENTS":
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = placement.search(statement)
        if match:
            name, master, x, y, orientation = match.groups()
            cells[name] = (master, float(x) / scale, float(y) / scale, orientation)
        statement = ""

    # patches (RECT) and vias have a single point and are left out
    elif section == "NETS":
        if words[0] == "-":
            net = words[1]
        if not net.startswith(prefix):
            continue
        new_nets.add(net)
        match = re.search(r"(?:ROUTED|NEW) \S+ (.*)", line)
        if not match:
            continue
        points = point.findall(match.group(1))
        if len(points) < 2 or "RECT" in line:
            continue
        x, y = points[0]
        path = [(float(x) / scale, float(y) / scale)]
        for next_x, next_y in points[1:]:
            x = x if next_x == "*" else next_x
            y = y if next_y == "*" else next_y
            path.append((float(x) / scale, float(y) / scale))
        wires[net].append(path)

nets = sorted(new_nets)
function_of = {}
for name in nets:
    for index, (_, pattern, _) in enumerate(functions):
        if re.search(pattern, name[len(prefix):]):
            function_of[name] = index
            break
    else:
        raise SystemExit(f"eco picture: no function for net {name}")
length = sum(abs(x2 - x1) + abs(y2 - y1)
             for paths in wires.values() for path in paths
             for (x1, y1), (x2, y2) in zip(path, path[1:]))

spare_groups = defaultdict(list)
for name in cells:
    match = re.match(r"spare_(\d+)_", name)
    if match:
        spare_groups[int(match.group(1))].append(name)
missing = [name for name in used if name not in cells]
if missing:
    raise SystemExit(f"eco picture: used spares not in the def: {' '.join(missing)}")
used_groups = defaultdict(list)
for name in used:
    used_groups[int(re.match(r"spare_(\d+)_", name).group(1))].append(name)
logic = [name for name, (master, *_) in cells.items()
         if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap"))]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("frx_eco")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
group_layer = layout.layer(5, 0)
used_layer = layout.layer(6, 0)
wire_layers = [layout.layer(10 + index, 0) for index in range(len(functions))]
close_cell_layer = layout.layer(20, 0)
close_spare_layer = layout.layer(21, 0)
close_used_layer = layout.layer(22, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def extent(master, x, y, orientation):
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def middle(names):
    boxes = [extent(*cells[name]) for name in names]
    x = sum(x1 + x2 for x1, _, x2, _ in boxes) / (2 * len(boxes))
    y = sum(y1 + y2 for _, y1, _, y2 in boxes) / (2 * len(boxes))
    return x, y


def label(text, x, y, halign=pya.HAlign.HAlignLeft):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.halign = halign
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


# background: standard cells and macros
for name in logic:
    if name.startswith("spare_"):
        continue
    top.shapes(cell_layer).insert(box(*extent(*cells[name])))
for name, (master, *_) in cells.items():
    if master in sram_macros:
        x1, y1, x2, y2 = extent(*cells[name])
        top.shapes(macro_layer).insert(box(x1, y1, x2, y2))
        label(name.split(".")[0], (x1 + x2) / 2, (y1 + y2) / 2, pya.HAlign.HAlignCenter)

x1, y1, x2, y2 = die
top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                                            pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 3.0))

# spares are drawn far larger than their cells, so that they show at this scale
dot = 7.0
for names in spare_groups.values():
    x, y = middle(names)
    top.shapes(group_layer).insert(box(x - dot, y - dot, x + dot, y + dot))

mark = 13.0
for group, names in used_groups.items():
    x, y = middle(names)
    top.shapes(used_layer).insert(box(x - mark, y - mark, x + mark, y + mark))
    label(str(group), x + mark + 6.0, y + mark + 12.0)

# new wires, wider than drawn for the same reason
width = 9.0
for name in nets:
    for path in wires[name]:
        points = [pya.DPoint(x, y) for x, y in path]
        top.shapes(wire_layers[function_of[name]]).insert(pya.DPath(points, width, width / 2, width / 2))

# legend to the right of the die
legend = [("SRAM macro", macro_layer), ("Standard cells", cell_layer),
          (f"Spare group ({len(spare_groups)})", group_layer),
          (f"Used spares ({len(used)})", used_layer)]
legend += [(name, layer) for (name, _, _), layer in zip(functions, wire_layers)]
buffers = sorted(group for group, names in used_groups.items() if all("_wirebuf_" in name for name in names))
left = x2 + 80.0
right = left + 760.0
step = 68.0
y = y2
for name, layer in legend:
    y -= step
    if layer in wire_layers:
        top.shapes(layer).insert(pya.DPath([pya.DPoint(left, y), pya.DPoint(left + 70.0, y)], 3 * width))
    else:
        top.shapes(layer).insert(box(left, y - 25.0, left + 70.0, y + 25.0))
    label(name, left + 110.0, y)
if buffers:
    y -= step
    label(", ".join(str(group) for group in buffers) + ": wire buffers", left, y)

# close views of the groups with logic, at true size, since their own nets are shorter than a pixel above
close = sorted((group for group in used_groups if group not in buffers), reverse=True)
window_width = 60.0
window_height = 20.0
magnification = (right - left) / window_width
y -= 0.5 * step
for group in close:
    centre_x, centre_y = middle(used_groups[group])
    window = pya.DBox(centre_x - window_width / 2, centre_y - window_height / 2,
                      centre_x + window_width / 2, centre_y + window_height / 2)
    y -= 0.7 * step
    label(f"{group}: {roles.get(group, used[used_groups[group][0]])}", left, y)
    y -= 0.4 * step + window_height * magnification
    trans = pya.DCplxTrans(magnification, 0, False, left - window.left * magnification,
                           y - window.bottom * magnification)
    for name in logic:
        clipped = box(*extent(*cells[name])) & window
        if clipped.empty() or clipped.area() == 0:
            continue
        if name in used:
            top.shapes(close_used_layer).insert(trans * clipped)
        elif name.startswith("spare_"):
            top.shapes(close_spare_layer).insert(trans * clipped)
        else:
            top.shapes(close_cell_layer).insert(trans * clipped)
    clip = pya.Region(window.to_itype(layout.dbu))
    for name in nets:
        shapes = pya.Region()
        for path in wires[name]:
            points = [pya.DPoint(x, y) for x, y in path]
            shapes.insert(pya.DPath(points, 0.4, 0.2, 0.2).to_itype(layout.dbu).polygon())
        for polygon in (shapes & clip).each():
            top.shapes(wire_layers[function_of[name]]).insert(trans * polygon.to_dtype(layout.dbu))
    top.shapes(outline_layer).insert(pya.DPath([trans * point for point in (
        window.p1, pya.DPoint(window.right, window.bottom), window.p2, pya.DPoint(window.left, window.top),
        window.p1)], 2.0))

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


def show(layer_index, fill, frame, width=1):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(cell_layer, 0xE4E4E4, 0xE4E4E4)
show(close_cell_layer, 0xECECEC, 0xC8C8C8)
show(close_spare_layer, 0xF2B8F2, 0xC080C0)
show(close_used_layer, 0x686868, 0x000000)
show(macro_layer, 0xC8C8C8, 0x404040, width=2)
show(outline_layer, 0x000000, 0x000000)
show(group_layer, 0xF2B8F2, 0xC080C0)
for (_, _, color), layer in reversed(list(zip(functions, wire_layers))):
    show(layer, color, color)
show(used_layer, 0x000000, 0x000000)
show(text_layer, 0x000000, 0x000000)

view.zoom_box(pya.DBox(x1 - 30.0, y1 - 30.0, right + 40.0, y2 + 30.0))
view.save_image(os.environ["PICTURE_PNG"], 1300, 700)
print(f"eco picture: {len(used)} used spares in {len(used_groups)} groups, {len(nets)} new nets "
      f"of {length:.0f} um, written to {os.environ['PICTURE_PNG']}")
