# Scan shift mode: both clocks at 25 MHz from the tester

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The tester holds test_mode high, so every clock gate is open and both reset
# ports reach the flops without their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mvr_common.tcl]

# scan_en is timed here: the tester changes it between the last shift and the
# capture, and it must settle at every scan flop within one shift cycle. It
# gets a quarter of the shift period, and the functional paths are timed at
# 40 ns too.
set shift_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
# Chain 7 takes scan_en on ring_clk, so those paths cross from clk. The
# tester moves scan_en one shift period ahead of the capture edge on either
# clock, so the crossing is bounded by that period and not by the 6.666 ns of
# the configuration handshake.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en] -to [get_clocks ring_clk]
