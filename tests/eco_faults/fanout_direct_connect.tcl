# expect: metal_eco: changed net * has 1 drivers and 9 loads
# A spare flop's clock put on a full leaf of clk by a plain database
# connect, which connect_pin's check never sees
source [file join [file dirname [info script]] lookup.tcl.inc]

set flop [spare_near sg13g2_sdfrbpq_1 {u_registers.status_state\[0\]$_DFFE_PP0P_}]
set leaf [$block findNet [clock_net clk $flop full]]
set clock_pin [[$block findInst $flop] findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin connect $leaf
