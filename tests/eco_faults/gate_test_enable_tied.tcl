# expect: metal_eco: clock gate * has its test enable off test_mode
# A spare clock gate put on the ring clock with its test enable left on the tie
source [file join [file dirname [info script]] lookup.tcl.inc]

new_net eco_fault_gated_clock
connect_pin spare_c04_2/CLK [clock_net ring_clk spare_c04_2]
connect_pin spare_c04_2/GCLK eco_fault_gated_clock
connect_pin spare_c04_1/CLK eco_fault_gated_clock
