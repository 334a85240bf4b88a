# ==========================================================================
# handoff_timing.tcl
# Interface slacks of the routed block under a hand-off SDC
# ==========================================================================

# Sourced by a session script that scripts/check_views.py writes for one
# mode and corner. That script sets handoff(cell), handoff(libraries), handoff(netlist),
# handoff(spef), handoff(sdc) and handoff(figures), and runs in OpenSTA
# with no start-up file and no environment, so the SDC gets nothing that
# the SoC's timer would not give it.

foreach library $handoff(libraries) {
    read_liberty $library
}
read_verilog $handoff(netlist)
link_design $handoff(cell)
read_spef $handoff(spef)

# A SPEF of another layout leaves nets without parasitics. Only the open
# outputs of spare cells drive no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially unannotated drivers.} $annotation]} {
    error "the SPEF does not cover the netlist: $annotation"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name] && ![string match spare_* $name]} {
        error "the SPEF does not cover the netlist: $name has no parasitics"
    }
}

# The markers bound the lines that reading the SDC prints, which the check
# reads for warnings and errors.
puts "handoff: reading $handoff(sdc)"
read_sdc $handoff(sdc)
puts "handoff: read $handoff(sdc)"

# --------------------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------------------

# The rows of the interface table, each with the path selection that the
# sign-off's table is filtered by (scripts/interface_slacks.py): the
# interface's ports or, for the register-to-register row, the clock pins
# and data pins of the clk_reg registers.
set interfaces [list \
    "samples in"                   [list -from [get_ports {smp_data[*] smp_valid smp_pulse smp_frame}]] \
    "map_ready in"                 [list -from [get_ports map_ready]] \
    "map out"                      [list -to [get_ports {map_data[*] map_gate[*] map_bin[*] map_valid}]] \
    "register port in"             [list -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]] \
    "register port out"            [list -to [get_ports {reg_ack reg_rdata[*]}]] \
    "clk_reg register to register" [list -from [all_registers -clock clk_reg -clock_pins] \
                                         -to [all_registers -clock clk_reg -data_pins]] \
    "scan_in in, shift"            [list -from [get_ports {scan_in[*]}]] \
    "scan_en in, shift"            [list -from [get_ports scan_en]] \
    "scan_out out, shift"          [list -to [get_ports {scan_out[*]}]] \
]

# Worst slack of the paths that a selection holds, or "none"
proc worst_slack {selection delay} {
    set worst ""
    foreach path_end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set channel [open $handoff(figures) w]
puts $channel "interface\tsetup_ns\thold_ns"
foreach {label selection} $interfaces {
    puts $channel "$label\t[worst_slack $selection max]\t[worst_slack $selection min]"
}
close $channel
