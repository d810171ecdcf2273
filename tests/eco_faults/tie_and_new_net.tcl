# expect: routes
# A constant 1 from a spare inverter on its own tie, taken by a spare nand2
# whose other input moves to the nearest tie with room
source [file join [file dirname [info script]] lookup.tcl.inc]

set inverter [spare_near sg13g2_inv_1 {u_registers.threshold\[0\]$_DFFE_PP0P_}]
set nand [spare_near sg13g2_nand2_1 $inverter]
new_net eco_constant_high
use_gate $inverter eco_constant_high [list A [pin_net $inverter/A]]
connect_pin $nand/A eco_constant_high
tie_pin $nand/B
