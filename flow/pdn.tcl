# ==========================================================================
# pdn.tcl
# Power grid of bonito
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to
# the chip, whose straps cross these.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps across each row join them and reach the TopMetal1 straps. The
# grid's halo stays inside the rows' cut, or the rails next to a macro lose
# their vias.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -halo 1 \
    -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
