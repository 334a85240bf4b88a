# ==========================================================================
# eco_repair.tcl
# Reduced routed-database repair, limits included
# ==========================================================================

# As the base's repair, and with 12% of each slew and capacitance limit in
# hand. repair_routed_timing extracts at nominal RC, while the flow checks
# the limits at the slow corner with 11% more, and a net 3% over the limit
# there was left alone without the margin.
repair_routed_timing \
    -setup_margin [expr {$::setup_margin + 0.10}] \
    -hold_margin  [expr {$::hold_margin + 0.03}] \
    -design_args  {-cap_margin 12 -slew_margin 12} \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -route_args   [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::reports/eco_drc.rpt]
return 1
