# ==========================================================================
# merge_gds.py
# GDS of bonito from its DEF and the kit's layouts
# ==========================================================================

# Run as: klayout -b -r flow/merge_gds.py -rd def=D -rd gds=G -rd kit=K -rd flow_home=F

import pya

stdcell = kit + "/sg13g2_stdcell"
sram = kit + "/sg13g2_sram"
srams = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
tech_dir = kit.replace("libs.ref", "libs.tech") + "/klayout/tech"

# DEF reader set up from the kit's layer map; cells come in as abstracts
technology = pya.Technology()
technology.load(tech_dir + "/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = tech_dir + "/sg13g2.map"
platform_lef = flow_home + "/platforms/ihp-sg13g2/lef"
config.lef_files = [platform_lef + "/sg13g2_tech.lef", platform_lef + "/sg13g2_stdcell.lef"] + [
    sram + "/lef/" + name + ".lef" for name in srams
]
config.read_lef_with_def = False
options.lefdef_config = config

design = pya.Layout()
# "def" is a Python keyword, so the DEF path is read from the globals.
design.read(globals()["def"], options)
top = design.top_cell()

# Replace each abstract by the kit's layout. The cell library overwrites
# the abstracts of its own names, labels included.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
design.read(stdcell + "/gds/sg13g2_stdcell.gds", library_options)

# The SRAM layouts share subcell names whose contents differ between them,
# so each macro's tree is copied on its own and clashing subcells are
# renamed rather than merged.
for name in srams:
    library = pya.Layout()
    library.read(sram + "/gds/" + name + ".gds")
    target = design.cell(name)
    if target is None:
        continue
    target.clear()
    target.copy_tree(library.cell(name))

# library cells that the design does not use
for cell in list(design.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A placed master left empty has no layout.
missing = set()
for instance in top.each_inst():
    cell = design.cell(instance.cell_index)
    if cell.is_empty() and cell.child_cells() == 0:
        missing.add(cell.name)
if missing:
    raise RuntimeError("no layout for: " + ", ".join(sorted(missing)[:20]))

design.write(gds)
print("wrote %s, top cell %s, %d cells" % (gds, top.name, design.cells()))
