# ==========================================================================
# picture.tcl
# Layout picture from a DEF
# ==========================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(DEF)

# Cells, macros, pins and signal wires, without the supply grid. The width
# keeps the file under 300 KB, and the viewer still draws the cells at it.
save_image -width 585 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
