import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("frx_pair")
layers = picture.add_layers(layout)

# both macros side by side, bottoms aligned, a gap between them
gap = 250.0
left = 0.0
height = 0.0
drawn = set()
summary = []
for path in os.environ["PICTURE_DEFS"].split():
    routed = picture.read_routed(path)
    cell = layout.create_cell(routed.design)
    # at this scale the Metal5 mesh hides the cells, and the spares and pins need larger marks
    picture.draw(cell, layers, routed, labels=False, dot=24.0, tick=45.0, strap_layers=("TopMetal1",))
    x1, y1, x2, y2 = routed.die
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(left - x1, -y1)))

    # name and size under the die
    label = pya.DText(f"{routed.design}   {x2 - x1:.2f} x {y2 - y1:.2f} um", pya.DTrans(left + (x2 - x1) / 2, -90.0))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignTop
    top.shapes(layers.text).insert(label)

    drawn |= set(routed.unit.values())
    summary.append(f"{routed.design} {len(routed.standard)} cells, {len(routed.spare_groups)} spare groups")
    height = max(height, y2 - y1)
    left += x2 - x1 + gap

# legend to the right, spread over the taller die
entries = picture.legend_entries(layers, drawn, "Spare cell group", "ID version tie row")
entries = [(name, layer) for name, layer in entries if layer != layers.straps[("VDD", "Metal5")]]
legend_left = left - gap + 150.0
picture.draw_legend(top, layers, entries, legend_left, height, height / len(entries), 90.0)

# scale bar of 1 mm below the legend
bar = pya.DPath([pya.DPoint(legend_left, -200.0), pya.DPoint(legend_left + 1000.0, -200.0)], 20.0)
top.shapes(layers.outline).insert(bar)
scale_label = pya.DText("1 mm", pya.DTrans(legend_left + 1000.0 + 60.0, -200.0))
scale_label.valign = pya.VAlign.VAlignCenter
top.shapes(layers.text).insert(scale_label)

zoom = pya.DBox(-40.0, -330.0, legend_left + 1350.0, height + 40.0)
width = 1000
picture.save(layout, layers, zoom, os.environ["PICTURE_PNG"], width, round(width * zoom.height() / zoom.width()))
print(f"picture: {'; '.join(summary)}; written to {os.environ['PICTURE_PNG']}")
