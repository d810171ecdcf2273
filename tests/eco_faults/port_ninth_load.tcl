# expect: metal_eco: * has 1 drivers and 9 loads
# Spare gate inputs on the net of the cur_ready output port. The cells take
# the net to the fanout limit, so only the port makes the ninth load.
source [file join [file dirname [info script]] lookup.tcl.inc]

set net [net_at_port cur_ready]
set cell_loads [llength [[$block findNet $net] getITerms]]
incr cell_loads -1
foreach pin [spare_inputs [cell_at_port cur_ready] [expr {$eco_max_fanout - $cell_loads}]] {
  connect_pin $pin $net
}
