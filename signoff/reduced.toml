# ==========================================================================
# reduced.toml
# Sign-off settings of the reduced revision
# ==========================================================================

# The reduced revision starts from the base's scan-stitched netlist and its
# macro and pin placement, and only its outline, cells and wires change.
# The start is a copy of the base's final layout, made by make
# reduced-base-final.
[frozen]
start  = "build/bonito/reduced/base_final.def"
keep   = ["logic", "pins", "pin_order"]
except = ["VDD", "VSS"]
reason = "the supply pins are the TopMetal1 straps of the grid, which end at the lower north edge of the reduced core"
