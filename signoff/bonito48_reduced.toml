# ==========================================================================
# bonito48_reduced.toml
# Sign-off settings of the derivative's reduced revision
# ==========================================================================

# The reduced revision starts from the base's scan-stitched netlist and
# its macro and pin placement, and only its outline, cells and wires
# change, so that placed netlist is the start. make reduced-base-place
# copies it.
[frozen]
start  = "build/bonito48/reduced/base_place.def"
keep   = ["logic", "pins", "pin_order"]

# The reduced outline is the base's width and the base's height less the
# northern strip of 68.04 um: 2,159.04 x 1,281.42 um.
[[goal]]
figure = "die_area_um2"
max = 2766637.0368
