# Constraints of both modes, sourced after each mode's clocks and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 1.1 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads (10 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: reference windows and current blocks in
set window_inputs [get_ports {win_valid win_data[*] cur_valid cur_data[*]}]
set_input_delay {*}$core -max 3.0 $window_inputs
set_input_delay {*}$core -min 0.0 $window_inputs
set_output_delay {*}$core -max 3.0 [get_ports {win_ready cur_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {win_ready cur_ready}]

# clk: vectors in, from the adjacent estimator
set_input_delay {*}$core -max 2.6 [get_ports {vin_valid vin_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {vin_valid vin_data[*]}]
set_output_delay {*}$core -max 3.0 [get_ports vin_ready]
set_output_delay {*}$core -min 0.0 [get_ports vin_ready]

# clk: refined vectors out
set_output_delay {*}$core -max 3.3 [get_ports {vout_valid vout_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {vout_valid vout_data[*]}]
set_input_delay {*}$core -max 3.0 [get_ports vout_ready]
set_input_delay {*}$core -min 0.0 [get_ports vout_ready]

# clk: pass-through bus
set_input_delay {*}$core -max 4.1 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$core -max 3.7 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out_valid pt_out_data[*]}]

# clk: scan chains 0 to 6, a quarter of the period each way
set core_scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ring_clk: register ring, 40% of the period each way
set ring_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# ring_clk: scan chain 7, a quarter of the period each way
set ring_scan_budget [expr {0.25 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets, each on the clock of its own domain
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, or straight to the flops under test_mode. Their paths are
# bounded to one core clock period instead of being timed against an edge.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take the release on their own clock, so removal is not
# checked from the reset ports.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration and status between the clocks
# Configuration crosses from ring_clk to clk by a four-phase handshake through
# two-flop synchronizers, with data from a holding register that stays still
# while a request is open, through a ring reset and for three ring cycles
# after it. The paths are bounded to one core clock period, so that the data
# settles before the synchronized request can load it.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks ring_clk] -to [get_clocks clk]
# Status crosses back from clk to ring_clk by the same handshake, bounded alike.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk] -to [get_clocks ring_clk]
# The capture comes two or more clk cycles after the launch, so hold is not
# checked on the configuration crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The capture comes two or more ring_clk cycles after the launch, so hold is not
# checked on the status crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
