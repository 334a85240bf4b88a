# ==========================================================================
# finish.tcl
# Fill, final database, DEF and netlist
# ==========================================================================

source flow/setup.tcl

read_db $results/7_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break rule M1.b beside routed
# wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc     $results/6_final.sdc

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr fill
    }
}
append_status finish "$fill fill cells, final DEF, netlist and GDS" 0
