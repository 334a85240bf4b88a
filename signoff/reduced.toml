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

# The reduced outline is the base's width and the base's height less the
# northern strip of 64.26 um: 2,044.32 x 1,213.38 um.
[[goal]]
figure = "die_area_um2"
max = 2480537.0016
