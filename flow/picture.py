import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    lef_dir + "/sg13g2_tech.lef",
    lef_dir + "/sg13g2_stdcell.lef",
    lef_dir + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    lef_dir + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]

options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.set_config("cell-box-visible", "true")

# supply rails hide the cells at this scale
for layer in view.each_layer():
    if layer.source_name in ("Metal1", "TopMetal1") or "VDD" in layer.name or "VSS" in layer.name:
        layer.visible = False

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1400, 1000)
