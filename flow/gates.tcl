# ==========================================================================
# gates.tcl
# Placed-design gates of the CI flow
# ==========================================================================

source flow/setup.tcl

read_db $results/3_place.odb
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/gates_setup.rpt
set channel [open $reports/gates_setup.rpt r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    utl::error FLW 40 "Gates: the constraints leave gaps, see $reports/gates_setup.rpt\n[lindex [split $findings \n] 0]"
}

# --------------------------------------------------------------------------
# Placement and supplies
# --------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

utl::report "Gates: constraints complete, placement legal, supplies connected"
