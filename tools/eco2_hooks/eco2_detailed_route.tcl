# ==========================================================================
# eco2_detailed_route.tcl
# ECO 2 detailed route with antenna bridges alone
# ==========================================================================

# laypnr's detailed_route cures antennas with diodes by default, which a
# metal-only change may not add; -bridge_antennas keeps the cure to metal.
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -first_nets $::route_first_nets \
    -output_drc $::route_drc_report \
    -bridge_antennas \
    -verbose 1
return 1
