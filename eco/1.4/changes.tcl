# Release 1.4 on the 1.3 routed database: REVISION, CONTROL.SINGULAR_EITHER
# and its use in the result, built from spare cells by metal alone. Layout
# nets keep their 1.3 names; new nets start with eco14_. A gate's function
# is given as it is used, since several spares stand in for other gates (an
# a21oi or a22oi with its inputs paired is a NOR2, an o21ai with A1 and A2
# paired is a NAND2, and an a21oi or a22oi with its B inputs left on the tie
# is a NAND2).

# CONTROL on the ring side, reset by the ring reset, in chain 7 after
# THRESHOLD bit 0 and on the same clock leaf
use_flop spare_c04_0 {u_registers.singular_either$_DFFE_PP0P_} {
  CLK clknet_leaf_6_ring_clk RESET_B net13635 D eco14_control_next SCE net1538
} {u_registers.threshold\[0\]$_DFFE_PP0P_}

# control_next = control_write ? ring_in_data[0] : CONTROL
use_gate spare_c04_3 eco14_control_next {S eco14_control_write A0 u_registers.singular_either A1 port_net_612}

# control_write = ring_in_valid & beat == LOW & served & write_access & address == 5
use_gate spare_c08_7 eco14_write_served_n {A u_ring_node.served B u_ring_node.write_access}
use_gate spare_c08_10 eco14_write_high_n {A1 u_ring_node.beat\[1\] A2 u_ring_node.beat\[1\] B1 u_ring_node.reg_address\[2\]}
use_gate spare_c08_8 eco14_write_high {A eco14_write_served_n B eco14_write_high_n}
use_gate spare_c04_9 eco14_write_low {A1 u_ring_node.beat\[0\] A2 u_ring_node.beat\[0\] B1 u_ring_node.reg_address\[1\]}
use_gate spare_c08_9 eco14_write_valid_n {A1 eco14_address0 A2 port_net_620}
use_gate spare_c08_11 eco14_write_n {A1 eco14_write_high A2 eco14_write_low}
use_gate spare_c09_8 eco14_control_write {A eco14_write_n B eco14_write_valid_n}

# Holding register bit 16, loaded with CONTROL beside the threshold
# (_27695_ is the load enable, _27694_ its complement); it has no reset, so
# its reset pin goes to the constant 1 of the other holding bits
use_flop spare_c04_1 {u_registers.config_hold\[16\]$_DFFE_PP_} {
  CLK clknet_leaf_9_ring_clk RESET_B net1006 D eco14_hold_next SCE net1538
} {u_registers.config_hold\[0\]$_DFFE_PP_}

# hold_next = load ? CONTROL : hold[16]
use_gate spare_c04_11 eco14_hold_next_n {A1 _27694_ A2 u_registers.config_hold\[16\] B1 u_registers.singular_either B2 _27695_}
use_gate spare_c04_4 eco14_hold_next {A eco14_hold_next_n}

# Core copy of SINGULAR_EITHER, reset by the core reset, on the threshold
# capture's gated clock and in the chain after cfg_threshold bit 0
use_flop spare_c08_0 {u_registers.cfg_singular_either$_DFFE_PP0P_} {
  CLK clknet_leaf_3__00861_ RESET_B net6080 D eco14_either_next SCE net1272
} {u_registers.cfg_threshold\[0\]$_DFFE_PP0P_}

# either_next = capture ? hold[16] : cfg_singular_either (net2499 is the
# complement of the capture, as on the threshold bits)
use_gate spare_c08_3 eco14_either_next {S net2499 A0 u_registers.config_hold\[16\] A1 u_registers.cfg_singular_either}

# address[0] has room for one more load, so a buffer carries it to the new
# decodes
use_gate spare_c04_13 eco14_address0 {A u_ring_node.reg_address\[0\]}

# Register read of address 4 and 5. read_low = read_served & ~address[1]
# (_01534_ is ~read_served)
use_gate spare_c04_8 eco14_read_low {A u_ring_node.reg_address\[1\] B _01534_}

# Bit 0 reads CONTROL at address 5: the read term _01561_ (low while a
# served read of addresses 1 to 3 gives a 1) also goes low for
# read_low & address[2] & address[0] & CONTROL
use_gate spare_c04_7 eco14_read_upper_n {A eco14_read_low B u_ring_node.reg_address\[2\]}
use_gate spare_c09_7 eco14_read_control_n {A eco14_address0 B u_registers.singular_either}
use_gate spare_c04_10 eco14_read_bit0_n {A1 eco14_read_control_n A2 eco14_read_upper_n B1 _01561_}
use_gate spare_c04_5 eco14_read_bit0 {A eco14_read_bit0_n}
connect_pin _28997_/B1 eco14_read_bit0

# Bits 2 and 8 are 1 in ID and in REVISION (0x0104), so their ID term
# read_served & address == 0 widens to read_low & ~address[0]
use_gate spare_c04_6 eco14_read_low_n {A eco14_read_low}
use_gate spare_c09_9 eco14_read_even {A1 eco14_read_low_n A2 eco14_read_low_n B1 eco14_address0}
connect_pin _29335_/B1 eco14_read_even

# Bit 8 leaves in the high beat: _01530_ is the high beat, and the new term
# takes the place of the shared ID term _01553_ on this bit alone
use_gate spare_c09_11 eco14_read_bit8_n {A1 _01530_ A2 eco14_read_even}
connect_pin _29170_/B eco14_read_bit8_n

# SINGULAR_EITHER to the result assembly, through a repeater half way
use_gate spare_c21_13 eco14_either_far {A u_registers.cfg_singular_either}

# fallback_n = ~(SINGULAR_EITHER & second pass singular). The second pass is
# singular when the determinant is negative or net15000 (0 <= det <= the
# block's threshold) is set.
use_gate spare_c34_10 eco14_fallback_n {A1 u_solver.res_det\[31\] A2 net15000 B1 eco14_either_far}
use_gate spare_c34_4 eco14_fallback_a {A eco14_fallback_n}
use_gate spare_c40_4 eco14_fallback_b {A eco14_fallback_n}

# singular = context singular | fallback
use_gate spare_c34_3 eco14_singular {S eco14_fallback_a A0 _02254_ A1 eco14_fallback_a}
connect_pin {u_sequencer.final_singular$_DFF_P_/D} eco14_singular

# Offset bits 0 to 2 come from inverters: offset = ~(inverter input | fallback)
use_gate spare_c34_8 eco14_offset_x0 {A _02397_ B eco14_fallback_a}
use_gate spare_c34_9 eco14_offset_x1 {A1 _02399_ A2 _02399_ B1 eco14_fallback_a}
use_gate spare_c34_11 eco14_offset_x2 {A1 _02401_ A2 _02401_ B1 eco14_fallback_a B2 eco14_fallback_a}
use_gate spare_c40_8 eco14_offset_y0 {A _02563_ B eco14_fallback_b}
use_gate spare_c40_9 eco14_offset_y1 {A1 _02565_ A2 _02565_ B1 eco14_fallback_b}
use_gate spare_c40_11 eco14_offset_y2 {A1 _02567_ A2 _02567_ B1 eco14_fallback_b B2 eco14_fallback_b}
connect_pin {u_sequencer.final_offset_x\[0\]$_DFF_P_/D} eco14_offset_x0
connect_pin {u_sequencer.final_offset_x\[1\]$_DFF_P_/D} eco14_offset_x1
connect_pin {u_sequencer.final_offset_x\[2\]$_DFF_P_/D} eco14_offset_x2
connect_pin {u_sequencer.final_offset_y\[0\]$_DFF_P_/D} eco14_offset_y0
connect_pin {u_sequencer.final_offset_y\[1\]$_DFF_P_/D} eco14_offset_y1
connect_pin {u_sequencer.final_offset_y\[2\]$_DFF_P_/D} eco14_offset_y2

# Offset bits 3 and 4: offset = old offset & fallback_n
use_gate spare_c34_7 eco14_offset_x3_n {A _02403_ B eco14_fallback_n}
use_gate spare_c34_5 eco14_offset_x3 {A eco14_offset_x3_n}
use_gate spare_c40_10 eco14_offset_x4_n {A1 _02404_ A2 _02404_ B1 eco14_fallback_n}
use_gate spare_c40_6 eco14_offset_x4 {A eco14_offset_x4_n}
use_gate spare_c40_3 eco14_offset_y3 {S eco14_fallback_b A0 _02569_ A1 eco14_fallback_n}
use_gate spare_c40_7 eco14_offset_y4_n {A _02572_ B eco14_fallback_n}
use_gate spare_c40_5 eco14_offset_y4 {A eco14_offset_y4_n}
connect_pin {u_sequencer.final_offset_x\[3\]$_DFF_P_/D} eco14_offset_x3
connect_pin {u_sequencer.final_offset_x\[4\]$_DFF_P_/D} eco14_offset_x4
connect_pin {u_sequencer.final_offset_y\[3\]$_DFF_P_/D} eco14_offset_y3
connect_pin {u_sequencer.final_offset_y\[4\]$_DFF_P_/D} eco14_offset_y4
