import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# lef and def with the platform's layer map; the lef files are given by absolute path because
# the technology file would look for them beside the def and drop the vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in
                                   ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [macro + ".lef" for macro in sram_macros]]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# cell views from the kit's gds files
library = pya.Layout()
library.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for macro in sram_macros:
    library.read(os.path.join(platform, "gds", macro + ".gds"))

missing = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    source = library.cell(cell.name)
    if source is None:
        if not cell.name.startswith("VIA_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.cleanup()
layout.write(os.environ["GDS_OUT"])
print(f"gds: {top.name} written to {os.environ['GDS_OUT']}")
