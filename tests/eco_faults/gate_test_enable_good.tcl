# expect: routes
# A spare clock gate on clk with its test enable on test_mode, clocking a
# spare flop of its cluster
source [file join [file dirname [info script]] lookup.tcl.inc]

set gate [spare_near sg13g2_slgcp_1 {u_registers.status_state\[0\]$_DFFE_PP0P_}]
set flop [spare_near sg13g2_sdfrbpq_1 $gate]
new_net eco_fault_gated_clock
connect_pin $gate/SCE [port_net test_mode $gate]
connect_pin $gate/CLK [clock_net clk $gate]
connect_pin $gate/GCLK eco_fault_gated_clock
connect_pin $flop/CLK eco_fault_gated_clock
