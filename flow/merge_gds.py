# ==========================================================================
# merge_gds.py
# GDS of bonito from its DEF and the kit's layouts
# ==========================================================================

# Run as: klayout -b -r flow/merge_gds.py -rd def=D -rd gds=G -rd kit=K

import pya

stdcell = kit + "/sg13g2_stdcell"
sram = kit + "/sg13g2_sram"
srams = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
tech_dir = kit.replace("libs.ref", "libs.tech") + "/klayout/tech"

# Cell layouts, handed to the DEF reader for every FOREIGN macro
cell_layouts = []
for path in [stdcell + "/gds/sg13g2_stdcell.gds"] + [sram + "/gds/" + name + ".gds" for name in srams]:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF reader set up from the kit's layer map
technology = pya.Technology()
technology.load(tech_dir + "/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = tech_dir + "/sg13g2.map"
config.lef_files = [stdcell + "/lef/sg13g2_tech.lef", stdcell + "/lef/sg13g2_stdcell.lef"] + [
    sram + "/lef/" + name + ".lef" for name in srams
]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.macro_layouts = cell_layouts
options.lefdef_config = config

design = pya.Layout()
# "def" is a Python keyword, so the DEF path is read from the globals.
design.read(globals()["def"], options)

# A cell left empty means a master without a layout.
top = design.top_cell()
missing = []
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for: " + ", ".join(sorted(missing)[:20]))

design.write(gds)
print("wrote %s, top cell %s, %d cells" % (gds, top.name, design.cells()))
