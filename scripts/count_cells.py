#!/usr/bin/env python3
"""Count the cells of a flat netlist, with buffers and ties apart, and the area from Liberty."""
import collections
import os
import re
import sys

refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
libraries = [
    f"{refs}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{refs}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{refs}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]
area = {}
for library in libraries:
    text = open(library).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        size = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 4000])
        area[match.group(1)] = float(size.group(1))

usage = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(sys.argv[1]).read(), re.M))
usage = {cell: count for cell, count in usage.items() if cell in area}
buffers = sum(count for cell, count in usage.items() if re.match(r"sg13g2_(buf|tie)", cell))
macros = sum(count for cell, count in usage.items() if cell.startswith("RM_"))
registers = sum(count for cell, count in usage.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(count for cell, count in usage.items() if "gcp" in cell)
total = sum(usage.values())
cell_area = sum(area[cell] * count for cell, count in usage.items() if not cell.startswith("RM_"))
macro_area = sum(area[cell] * count for cell, count in usage.items() if cell.startswith("RM_"))
print(f"cells {total}")
print(f"logic_cells {total - buffers}")
print(f"registers {registers}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
print(f"cell_area_um2 {cell_area:.0f}")
print(f"macro_area_um2 {macro_area:.0f}")
