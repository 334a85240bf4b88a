# ==========================================================================
# func.sdc
# Functional-mode constraints of bonito
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_reg  -period 20.0  [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_fanout 8 [current_design]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Sign-off holds functional use by case analysis. The layout flow leaves both
# pins free, so that its repair also sees the scan shift paths. Its budgets
# for them follow the clock tree and are set with the scan ports below.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# --------------------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Samples (west), clk_core
# --------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set sample_ports [get_ports {smp_data[*] smp_valid smp_pulse smp_frame}]
set_input_delay {*}$core_edge -max 3.3 $sample_ports
set_input_delay {*}$core_edge -min 0.0 $sample_ports

# --------------------------------------------------------------------------
# Map (east), clk_core
# --------------------------------------------------------------------------

set map_outputs [get_ports {map_data[*] map_gate[*] map_bin[*] map_valid}]
set_output_delay {*}$core_edge -max 3.8 $map_outputs
set_output_delay {*}$core_edge -min 0.0 $map_outputs
set_input_delay  {*}$core_edge -max 3.8 [get_ports map_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports map_ready]

# --------------------------------------------------------------------------
# Register port (south), clk_reg
# --------------------------------------------------------------------------

set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 9.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 9.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# --------------------------------------------------------------------------
# Scan ports (south)
# --------------------------------------------------------------------------

# The scan flops' scan inputs are timed in every mode, so the chain ports get
# the budget of the interface whose clock their chain carries: chain 0 that
# of the register port, chains 1 to 15 that of the samples and the map.
set reg_chain_in  [get_ports {scan_in[0]}]
set reg_chain_out [get_ports {scan_out[0]}]
set core_chain_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$reg_edge  -max 9.0 $reg_chain_in
set_input_delay  {*}$reg_edge  -min 0.0 $reg_chain_in
set_output_delay {*}$reg_edge  -max 9.0 $reg_chain_out
set_output_delay {*}$reg_edge  -min 0.0 $reg_chain_out
set_input_delay  {*}$core_edge -max 3.3 $core_chain_in
set_input_delay  {*}$core_edge -min 0.0 $core_chain_in
set_output_delay {*}$core_edge -max 3.8 $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out

# Scan enable and test mode in the layout flow

# The flow has one mode, at the functional periods, so it gets the shift
# mode's scan_en budget. Hold is the shift mode's, 0 ns after the mean
# arrival of clk_core. Shift allows 10 ns of its 40 ns period outside the
# block, which leaves the tree 30 ns, so the setup bound is a 30 ns path
# delay in place of the functional period. The tree is thus built for
# shift and never for a functional budget, which shift mode signs off on
# its own. test_mode is static in both modes and takes the same bounds.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set test_ports [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_edge -max 0.0 $test_ports
    set_input_delay {*}$core_edge -min 0.0 $test_ports
    set_max_delay 30.0 -from $test_ports
}

# --------------------------------------------------------------------------
# Resets and clock-domain crossings
# --------------------------------------------------------------------------

# Both resets are asynchronous pins released through two-flop synchronizers.
# Their assertion is bounded to one core period and has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_core and clk_reg are asynchronous. The only paths between them are the
# request and acknowledge levels into their synchronizers and the held
# address, data and direction that those levels qualify, so each direction is
# bounded to one core period and has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

