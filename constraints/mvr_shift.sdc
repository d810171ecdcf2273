# Scan shift mode: both clocks at 25 MHz from the tester

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The scan multiplexers pass the chains, because the tester holds scan_en high
# for the whole shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, so every clock gate is open and both reset
# ports reach the flops without their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mvr_common.tcl]
