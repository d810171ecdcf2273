# Release 1.7 on the release 1.6 routed database: the register crossings'
# settle after a reset, from spare cells of clusters c39, c46 and c47 by metal
# alone. Layout nets keep their 1.6 names; new nets start with eco17_. A
# gate's function is given as it is used: an o21ai with A1 and A2 paired is
# a NAND2, and a mux2 whose select is also its A1 input is an OR2.

# Ring-side settle count, reset by the ring reset. Each flop is on a ring
# clock leaf beside it and enters the chain of that leaf.
use_flop spare_c39_0 {u_registers.ring_settle_count\[0\]$_DFFE_PP0P_} {
  CLK clknet_leaf_6_ring_clk RESET_B net2772 D eco17_settle_count0_next SCE net1983
} {u_ring_node.ring_out_data\[6\]$_DFF_PP0_}

use_flop spare_c39_1 {u_registers.ring_settle_count\[1\]$_DFFE_PP0P_} {
  CLK clknet_leaf_5_ring_clk RESET_B net7649 D eco17_settle_count1_next SCE net1982
} {u_registers.vectors\[6\]$_DFFE_PP0P_}

# The count runs 0, 1, 2, 3 and stays at 3:
# count0_next = ~count0 | count1, count1_next = count0 | count1
use_gate spare_c39_4 eco17_settle_count1_n {A u_registers.ring_settle_count\[1\]}
use_gate spare_c39_10 eco17_settle_count0_next {
  A1 u_registers.ring_settle_count\[0\] A2 u_registers.ring_settle_count\[0\] B1 eco17_settle_count1_n
}
use_gate spare_c39_3 eco17_settle_count1_next {
  S u_registers.ring_settle_count\[1\] A0 u_registers.ring_settle_count\[0\] A1 u_registers.ring_settle_count\[1\]
}

# ring_unsettled = ~(count0 & count1), with a repeater for the configuration
# sender 250 um east
use_gate spare_c39_7 eco17_ring_unsettled {A u_registers.ring_settle_count\[0\] B u_registers.ring_settle_count\[1\]}
use_gate spare_c39_13 eco17_ring_unsettled_east {A eco17_ring_unsettled}

# The configuration sender takes its acknowledge as high until the ring side
# has settled: config_acknowledge_seen replaces the synchronized acknowledge
# in the three gates of the state machine and the holding register's load
use_gate spare_c47_3 eco17_config_acknowledge_seen {
  S u_registers.config_acknowledge_sync.q A0 eco17_ring_unsettled_east A1 u_registers.config_acknowledge_sync.q
}
connect_pin _54254_/A eco17_config_acknowledge_seen
connect_pin _54340_/A2 eco17_config_acknowledge_seen
connect_pin _54342_/B eco17_config_acknowledge_seen

# The status capture _28285_ is ~A & B_N with the acknowledge on A. Its A
# takes status_acknowledge | ring_unsettled, so a request found open before
# the ring side has settled is acknowledged without a capture.
use_gate spare_c46_3 eco17_status_capture_blocked {
  S u_registers.status_acknowledge A0 eco17_ring_unsettled A1 u_registers.status_acknowledge
}
connect_pin _28285_/A eco17_status_capture_blocked

# The same on the core side. _27340_ is the status sender's settle state
# (status_state == SEND_SETTLE), which lasts 32 cycles after a core reset; a
# repeater takes it 330 um east to the configuration capture _28136_.
use_gate spare_c46_13 eco17_core_unsettled_east {A _27340_}
use_gate spare_c47_8 eco17_config_capture_blocked_n {A u_registers.config_acknowledge B eco17_core_unsettled_east}
use_gate spare_c47_4 eco17_config_capture_blocked {A eco17_config_capture_blocked_n}
connect_pin _28136_/A eco17_config_capture_blocked
