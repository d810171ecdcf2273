# expect: routes
# A spare clock gate on clk with its test enable on test_mode, clocking a
# spare flop of its cluster
source [file join [file dirname [info script]] lookup.tcl.inc]

new_net eco_fault_gated_clock
connect_pin spare_c08_2/SCE [port_net test_mode spare_c08_2]
connect_pin spare_c08_2/CLK [clock_net clk spare_c08_2]
connect_pin spare_c08_2/GCLK eco_fault_gated_clock
connect_pin spare_c08_1/CLK eco_fault_gated_clock
