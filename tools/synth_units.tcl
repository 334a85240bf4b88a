# ==========================================================================
# synth_units.tcl
# Synthesis of bonito with its units kept apart
# ==========================================================================

# Run as: env SYNTH_DIR=DIR RTL_FILE_LIST=rtl/files.f SYNTH_SDC=constraints/func.sdc
# THREADS=N gatesyn tools/synth_units.tcl, then scripts/unit_cells.py on
# DIR/units.v. The settings are those of tools/synth.tcl. The build's own
# netlist is flat and names most cells by number, so it cannot be split by
# unit. Here the logic is still optimized across the module borders, and
# each cell is then put back into the module that it came from.

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)
file mkdir $out_dir

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Registers and hierarchy
# --------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

set file_list $::env(RTL_FILE_LIST)
set list_dir  [file dirname $file_list]
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir $line]
    }
}
close $channel

set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top bonito {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------------

synthesize -effort medium

report_results
report_cell_usage > $out_dir/units_usage.rpt
write_netlist $out_dir/units.v
