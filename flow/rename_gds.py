# ==========================================================================
# rename_gds.py
# Hand-off GDS of a derivative under its own cell name
# ==========================================================================

# Run as: klayout -b -r flow/rename_gds.py -rd gds=IN -rd out=OUT -rd cell=NAME
#
# The layout's top cell is named after the RTL's top module, bonito, in
# both blocks. The derivative's hand-off copy takes the block's name, so
# that one SoC library can hold both. The cells below the top are the
# kit's cells and the flow's via cells, which the layout refers to by name.

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "bonito":
    raise RuntimeError(f"{gds}: expected the single top cell bonito, found {[top.name for top in tops]}")
if layout.has_cell(cell):
    raise RuntimeError(f"{gds}: a cell named {cell} already exists")
tops[0].name = cell
layout.write(out)
print(f"{out}: top cell {cell}, {layout.cells()} cells")
