# ==========================================================================
# liberty_copies.tcl
# Final-layout slack under either copy of the cell Liberty
# ==========================================================================

# Run with openroad, once per mode and corner. COPY is kit (the PDK's own
# libs.ref views, which the layout flow reads) or platform (the layout
# flow platform's copy of the cell Liberty, which the sign-off reads). The
# parasitics are the sign-off's extraction of the same layout.

set layout  $::env(LIBERTY_LAYOUT)
set spef    $::env(LIBERTY_SPEF)
set mode    $::env(LIBERTY_MODE)
set corner  $::env(LIBERTY_CORNER)
set copy    $::env(LIBERTY_COPY)
set figures $::env(LIBERTY_FIGURES)

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set sram_names {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view sram_view

switch $copy {
    kit      { read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib }
    platform { read_liberty $platform/lib/$cell_view.lib }
    default  { error "LIBERTY_COPY is kit or platform, not $copy" }
}
foreach sram $sram_names {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_names {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $layout/6_final.def

# The extraction names its hierarchy with its own divider.
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Only input ports that drive nothing (the unread reg_wdata bits) and the
# open outputs of spare cells may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially unannotated drivers.} $annotation]} {
    error "the SPEF does not cover the layout: $annotation"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[string match spare_* $name]} {
        continue
    }
    set net [get_nets -quiet $name]
    if {[get_ports -quiet $name] eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0)} {
        error "the SPEF does not cover the layout: $name has no parasitics"
    }
}

# --------------------------------------------------------------------------
# Constraints as signed off
# --------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set path  [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
    error "no constrained path in mode $mode"
}
set slack [get_property $path slack]
set channel [open $figures w]
puts $channel [join [list $mode $corner $copy $check [format %.4f $slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
close $channel
report_checks -path_delay $delay -format full_clock_expanded

# --------------------------------------------------------------------------
# Paths of ECO 1
# --------------------------------------------------------------------------

# With LIBERTY_ECO_PATHS set, the worst slack of each path that ECO 1
# adds goes to that file as well: the sample input through the exchange,
# INPUT to the exchange's select and to its read-back, and the write of
# INPUT.
if {[info exists ::env(LIBERTY_ECO_PATHS)]} {
    set swap [get_cells {u_reg_file.iq_swap_q$_DFFE_PP0P_}]
    set pins [get_cells {u_broadcast.pin_data_q*}]
    set groups [list \
        "samples to pin registers"  [list -from [get_ports smp_data*] -to $pins] \
        "INPUT to pin registers"    [list -from $swap -to $pins] \
        "INPUT to read data"        [list -from $swap -to [get_cells {u_reg_file.read_data_q[0]$_DFFE_PP_}]] \
        "write of INPUT"            [list -to $swap]]
    set channel [open $::env(LIBERTY_ECO_PATHS) w]
    foreach {name selection} $groups {
        set path [lindex [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "no constrained path for $name in mode $mode"
        }
        puts $channel [join [list $mode $corner $check $name [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
    close $channel
}

# With LIBERTY_ECO2_PATHS set, the worst slack of each path that ECO 2
# makes goes to that file too. LIBERTY_ECO2_FLOP names the spare flop that
# holds BIN_SHIFT; its scan successor is the flop whose SCD it drives.
if {[info exists ::env(LIBERTY_ECO2_PATHS)]} {
    set shift_flop [get_cells $::env(LIBERTY_ECO2_FLOP)]
    set successor {}
    set successor_scan {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $::env(LIBERTY_ECO2_FLOP)/Q]]] {
        if {[string match */SCD [get_full_name $pin]]} {
            lappend successor [get_cells -of_objects $pin]
            lappend successor_scan $pin
        }
    }
    set beat [get_cells {u_back.u_map.beat_index_q[4]*}]
    # The scan mux on the flop's D takes the scan data at A1 (S = scan_en).
    set scan_mux {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $::env(LIBERTY_ECO2_FLOP)/D]]] {
        if {[string match */X [get_full_name $pin]]} {
            set scan_mux [get_cells -of_objects $pin]
        }
    }
    if {$scan_mux eq ""} {
        error "no scan mux drives $::env(LIBERTY_ECO2_FLOP)/D"
    }
    set scan_data [get_pins [get_full_name $scan_mux]/A1]
    set groups [list \
        "beat bin bit 4 to map_bin[4]"  {func shift} [list -from $beat -to [get_ports {map_bin[4]}]] \
        "BIN_SHIFT to map_bin[4]"       {func shift} [list -from $shift_flop -to [get_ports {map_bin[4]}]] \
        "write of BIN_SHIFT"            {func}       [list -to $shift_flop] \
        "into BIN_SHIFT, shift mode"    {shift}      [list -to $shift_flop] \
        "scan into BIN_SHIFT"           {shift}      [list -through $scan_data -to $shift_flop] \
        "BIN_SHIFT to read data"        {func}       [list -from $shift_flop -to [get_pins {u_reg_file.read_data_q[16]$_DFFE_PP_/D}]] \
        "ID revision bit to read data"  {func}       [list -to [get_pins {u_reg_file.read_data_q[8]$_DFFE_PP_/D}]] \
        "out of BIN_SHIFT, shift mode"  {shift}      [list -from $shift_flop -to $successor] \
        "scan out of BIN_SHIFT"         {shift}      [list -from $shift_flop -to $successor_scan]]
    set channel [open $::env(LIBERTY_ECO2_PATHS) w]
    foreach {name modes selection} $groups {
        if {$mode ni $modes} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "no constrained path for $name in mode $mode"
        }
        puts $channel [join [list $mode $corner $check $name [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
    close $channel

    # Worst slack through the output of each spare that the list uses
    set stream [open $::env(LIBERTY_ECO2_USED) r]
    set outputs {}
    foreach line [split [read $stream] \n] {
        lassign [split $line \t] instance cell pin
        if {[string match spare_* $instance] && $pin in {Y X Q}} {
            lappend outputs $instance/$pin
        }
    }
    close $stream
    set channel [open $::env(LIBERTY_ECO2_PATHS).spares w]
    foreach output $outputs {
        set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $output] -group_path_count 1 \
            -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "-" : [format %.4f [get_property $path slack]]}]
        puts $channel [join [list $mode $corner $check [lindex [split $output /] 0] $slack] \t]
    }
    close $channel
}

# With LIBERTY_SPARE_SLACKS set, the worst slack through the output of
# each spare in the list LIBERTY_SPARES_USED goes to that file.
if {[info exists ::env(LIBERTY_SPARE_SLACKS)]} {
    set stream [open $::env(LIBERTY_SPARES_USED) r]
    set outputs {}
    foreach line [split [read $stream] \n] {
        lassign [split $line \t] instance cell pin
        if {[string match spare_* $instance] && $pin in {Y X Q}} {
            lappend outputs $instance/$pin
        }
    }
    close $stream
    if {[llength $outputs] == 0} {
        error "no spare output in $::env(LIBERTY_SPARES_USED)"
    }
    set channel [open $::env(LIBERTY_SPARE_SLACKS) w]
    foreach output $outputs {
        set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $output] -group_path_count 1 \
            -sort_by_slack] 0]
        if {$path eq ""} {
            error "no constrained path through $output in mode $mode"
        }
        puts $channel [join [list $mode $corner $check [lindex [split $output /] 0] \
            [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]] \t]
    }
    close $channel
}

# With LIBERTY_CONFIG_HOLD set, the worst slack into the registers of the
# configuration clock goes to that file, and with LIBERTY_ECO2_FLOP set the
# worst slew at that flop's clock pin too.
if {[info exists ::env(LIBERTY_CONFIG_HOLD)]} {
    set config_cells {}
    foreach net [get_nets -quiet {clknet_*__00781_ _00781_}] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[string match */CLK [get_full_name $pin]]} {
                lappend config_cells [get_cells -of_objects $pin]
            }
        }
    }
    if {[llength $config_cells] == 0} {
        error "no register of the configuration clock"
    }
    set path [lindex [find_timing_paths -path_delay $delay -to $config_cells -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no constrained path into the configuration registers in mode $mode"
    }
    set channel [open $::env(LIBERTY_CONFIG_HOLD) w]
    puts $channel [join [list $mode $corner $check "into the configuration registers" \
        [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [llength $config_cells]] \t]
    if {[info exists ::env(LIBERTY_ECO2_FLOP)]} {
        set flop $::env(LIBERTY_ECO2_FLOP)
        set slew [get_property [get_pins $flop/CLK] slew_max]
        if {$slew eq "" || ![string is double -strict $slew]} {
            error "no slew at $flop/CLK"
        }
        puts $channel [join [list $mode $corner slew "clock slew at $flop/CLK (ps)" \
            [format %.1f [expr {$slew * 1000.0}]] - -] \t]
    }
    close $channel
}
