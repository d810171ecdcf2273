# Functional mode: core clock at 150 MHz, register ring at 27 MHz

create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 37.037 [get_ports ring_clk]

# The scan multiplexers pass functional data, because scan_en stays low outside test
set_case_analysis 0 [get_ports scan_en]
# test_mode stays low in the system, so every clock gate follows its enable and
# both resets are released through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mvr_common.tcl]
