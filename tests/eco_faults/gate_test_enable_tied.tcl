# expect: metal_eco: clock gate * has its test enable off test_mode
# A spare clock gate put on the ring clock with its test enable left on the
# tie, clocking a spare flop of its cluster
source [file join [file dirname [info script]] lookup.tcl.inc]

set gate [spare_near sg13g2_slgcp_1 {u_registers.threshold\[0\]$_DFFE_PP0P_}]
set flop [spare_near sg13g2_sdfrbpq_1 $gate]
new_net eco_fault_gated_clock
connect_pin $gate/CLK [clock_net ring_clk $gate]
connect_pin $gate/GCLK eco_fault_gated_clock
connect_pin $flop/CLK eco_fault_gated_clock
