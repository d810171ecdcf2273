# expect: metal_eco: clock gate * has its test enable off test_mode
# The design's clock gate nearest status_state[0], with its test enable
# moved from test_mode to the nearest spare tie
source [file join [file dirname [info script]] lookup.tcl.inc]

tie_pin [gate_near {u_registers.status_state\[0\]$_DFFE_PP0P_}]/SCE
