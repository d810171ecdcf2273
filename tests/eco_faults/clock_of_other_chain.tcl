# expect: metal_eco: u_registers.singular_either$_DFFE_PP0P_ is clocked by 'clk' in a chain of 'ring_clk'
# CONTROL on a clock leaf of clk, in the ring_clk chain 7
use_flop spare_c04_0 {u_registers.singular_either$_DFFE_PP0P_} {
  CLK clknet_leaf_3__00861_ RESET_B net13635 SCE net1538
} {u_registers.threshold\[0\]$_DFFE_PP0P_}
