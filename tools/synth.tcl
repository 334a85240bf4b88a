# ==========================================================================
# synth.tcl
# Synthesis of bonito with gatesyn
# ==========================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The cell library comes first, because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wires come from the library's wire load
# model, which roughly doubles a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan twins are swapped in during layout, so synthesis maps every register
# to a plain flop. Clock gates come only from the wrapper's instance, which
# is kept, since no gating is inferred.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Registers keep the RTL's names and polarity, and constant or equal ones
# stay, so that the register-level checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

# Defines of a derivative, such as its gate count, as NAME=VALUE words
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

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/1_synth.v
