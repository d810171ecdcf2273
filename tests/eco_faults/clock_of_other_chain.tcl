# expect: metal_eco: u_registers.eco_control$_DFFE_PP0P_ is clocked by 'clk' in a chain of 'ring_clk' and 'ring_clk'
# A new CONTROL bit on a clock leaf of clk, in the ring_clk chain 7
source [file join [file dirname [info script]] lookup.tcl.inc]

set neighbour {u_registers.threshold\[0\]$_DFFE_PP0P_}
set flop [spare_near sg13g2_sdfrbpq_1 $neighbour]
use_flop $flop {u_registers.eco_control$_DFFE_PP0P_} [list \
  CLK [clock_net clk $flop] \
  RESET_B [net_like $neighbour/RESET_B $flop] \
  SCE [net_like $neighbour/SCE $flop] \
] $neighbour
