# Scan shift mode: both clocks at 25 MHz from the tester

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The tester holds test_mode high, so every clock gate is open and both reset
# ports reach the flops without their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mvr_common.tcl]

# scan_en is timed here: the tester changes it between the last shift and the
# capture, and it must settle at every scan flop within one shift cycle. It
# gets a quarter of the shift period on each clock, and the functional paths
# are timed at 40 ns too.
set shift_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
# Each chain takes scan_en on its own clock, so the enable's copy on the other
# clock is no crossing: without these the cross-clock bound of 7.407 ns would
# hold the enable to the wrong edge.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The same for the enable's copy on ring_clk at the core's scan flops
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
