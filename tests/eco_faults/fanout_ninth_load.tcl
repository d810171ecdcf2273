# expect: metal_eco: * has 1 drivers and 9 loads
# A spare flop's clock on a leaf of clk that already has eight loads
source [file join [file dirname [info script]] lookup.tcl.inc]

set flop [spare_near sg13g2_sdfrbpq_1 {u_registers.status_state\[0\]$_DFFE_PP0P_}]
set leaf [clock_net clk $flop full]
puts "eco_faults: $leaf has [net_loads [$block findNet $leaf]] loads"
connect_pin $flop/CLK $leaf
