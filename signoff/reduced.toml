# ==========================================================================
# reduced.toml
# Sign-off settings of the reduced revision
# ==========================================================================

# The reduced revision starts from the base's scan-stitched netlist and
# its macro and pin placement, and only its outline, cells and wires
# change, so that placed netlist is the start. make reduced-base-place
# copies it.
[frozen]
start  = "build/bonito/reduced/base_place.def"
keep   = ["logic", "pins", "pin_order"]
