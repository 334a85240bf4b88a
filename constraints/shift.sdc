# ==========================================================================
# shift.sdc
# Scan shift constraints of bonito
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.60 [get_clocks {clk_core clk_reg}]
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

# The tester holds test_mode high for the whole test, so every clock gate is
# open and the resets bypass their synchronizers. scan_en stays free, so the
# shift cycles, the capture cycles and the transitions between them are all
# timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Scan ports (south)
# --------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# chain 0 holds the clk_reg flops, chains 1 to 15 the clk_core flops
set reg_chain_in  [get_ports {scan_in[0]}]
set reg_chain_out [get_ports {scan_out[0]}]
set core_chain_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$reg_edge  -max 10.0 $reg_chain_in
set_input_delay  {*}$reg_edge  -min 0.0  $reg_chain_in
set_output_delay {*}$reg_edge  -max 10.0 $reg_chain_out
set_output_delay {*}$reg_edge  -min 0.0  $reg_chain_out
set_input_delay  {*}$core_edge -max 10.0 $core_chain_in
set_input_delay  {*}$core_edge -min 0.0  $core_chain_in
set_output_delay {*}$core_edge -max 10.0 $core_chain_out
set_output_delay {*}$core_edge -min 0.0  $core_chain_out

# Scan enable

# scan_en carries the scan ports' budget against the mean arrival of
# clk_core, whose flops are all but the 75 of chain 0.
set_input_delay  {*}$core_edge -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.0  [get_ports scan_en]

# --------------------------------------------------------------------------
# Functional ports, held to their functional budgets
# --------------------------------------------------------------------------

set sample_ports [get_ports {smp_data[*] smp_valid smp_pulse smp_frame map_ready}]
set_input_delay {*}$core_edge -max 3.8 $sample_ports
set_input_delay {*}$core_edge -min 0.0 $sample_ports

set map_outputs [get_ports {map_data[*] map_gate[*] map_bin[*] map_valid}]
set_output_delay {*}$core_edge -max 3.8 $map_outputs
set_output_delay {*}$core_edge -min 0.0 $map_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 9.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 9.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# --------------------------------------------------------------------------
# Resets and clock-domain crossings
# --------------------------------------------------------------------------

# The reset pins reach every flop directly in this mode and stay released
# while the tester shifts. Their assertion is bounded to one core period of
# the functional clock and has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The chains never mix the clocks. The functional request and acknowledge
# crossings remain in the netlist and keep their functional bound, which
# runs between the two clocks' registers. The tester drives both clock pins
# from one 25 MHz source in this mode, so scan_en, which is timed against
# clk_core, reaches the clk_reg flops of chain 0 with setup and hold checks
# at the shift clock. Capture rule of the test program (integration notes,
# section 7.2): each capture cycle pulses one clock only, clk_core or
# clk_reg, and both pulse together only while scan_en is high, when no path
# crosses between the domains. A value launched in one domain is then never
# captured in the other on the same tester edge, so the crossings have no
# hold relation in this mode.
set core_registers [all_registers -clock clk_core]
set reg_registers  [all_registers -clock clk_reg]
set_max_delay 8.333 -ignore_clock_latency -from $reg_registers -to $core_registers
set_max_delay 8.333 -ignore_clock_latency -from $core_registers -to $reg_registers
set_false_path -hold -from $reg_registers -to $core_registers
set_false_path -hold -from $core_registers -to $reg_registers
