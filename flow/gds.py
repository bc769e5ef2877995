# GDS stream from the routed DEF
import os
import re
import sys

import klayout.db as kdb

flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
top, def_file, gds_file = sys.argv[1:4]
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Take the kit's reader options, with every LEF and the layer map by
# absolute path. The kit's .lyt names them relative to the DEF's folder,
# and a DEF read from elsewhere then loses its vias with only a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"), os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_dir, "lef", f"{name}.lef") for name in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# Read the DEF and keep only its own shapes and vias
layout = kdb.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
print(f"gds: {vias} via cells from the DEF")
if vias == 0:
    raise SystemExit("gds: the DEF gave no via cells, so its LEFs were not found")

# Merge the cells' and macros' layouts
cell_gds = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(sram_dir, "gds", f"{name}.gds") for name in macros]
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# Copy the top and what it uses into a clean layout
result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs' bit-cell kit holds empty placeholder cells; any other empty cell is an error
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    raise SystemExit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    raise SystemExit(f"gds: {len(orphans)} cells stand outside the top, first {orphans[0]}")

# Write without time stamps, so that a rebuild gives the same bytes
save_options = kdb.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: {result.cells()} cells written to {gds_file}")
