import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
# LEF paths given absolute: the technology's own count from the DEF's folder
config.lef_files = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", f"{sram}.lef")]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"{in_def} has no cell {design_name}")

# cell views come from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("sg13g2_stdcell.gds", f"{sram}.gds"):
    layout.read(os.path.join(platform, "gds", name))

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)

empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not cell.name.startswith(f"RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in output.each_cell() if cell.name != design_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"orphan cells: {' '.join(orphans[:10])}")

# no timestamps, so that one database always streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(out_file, save)
