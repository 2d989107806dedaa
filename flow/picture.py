import os

import pya

# macro outlines on a layer of their own, since the kit's gds draws no boundary
layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()
outline = layout.layer(pya.LayerInfo(1000, 0, "outline"))
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(outline).insert(instance.bbox())
top.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
cell_view = view.create_layout(False)
view.cellview(cell_view).layout().assign(layout)
view.select_cell(view.cellview(cell_view).layout().top_cell().cell_index(), cell_view)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# routing layers faint, supply straps and outlines on top
colors = [("Metal2", 10, "#4a7fd4"), ("Metal3", 30, "#3aa655"), ("Metal4", 50, "#c9a227"),
          ("Metal5", 67, "#b04ad4"), ("TopMetal1", 126, "#d44a4a")]
view.clear_layers()
for name, number, color in colors:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{cell_view + 1}"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"1000/0@{cell_view + 1}"
properties.frame_color = 0x000000
properties.width = 3
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 980, 700)
