row,kind,cells,full_mw,quarter_mw,idle_mw,quarter_over_full,idle_over_full,scales_with_load
clk root,clock,28,0.6963,0.6963,0.6963,1.0000,1.0000,no
clk clock gates,clock,98,0.4023,0.2275,0.1522,0.5657,0.3785,partly
"clk behind the gates, tree",clock,739,4.2011,1.1120,0.0059,0.2647,0.0014,yes
"clk behind the gates, delay cells",clock,389,0.5152,0.1520,0.0015,0.2951,0.0030,yes
"clk ungated branch, tree",clock,38,0.5148,0.5148,0.5148,1.0000,1.0000,no
"clk ungated branch, delay cells",clock,6,0.0196,0.0196,0.0196,1.0000,1.0000,no
ring_clk network,clock,18,0.0606,0.0606,0.0606,1.0000,1.0001,no
"clock, all",subtotal,1316,6.4098,2.7828,1.4509,0.4341,0.2264,partly
pass-through registers,pass-through bus,546,1.9653,1.9635,0.0120,0.9991,0.0061,partly
pass-through clock cells,pass-through bus,100,0.5188,0.5186,0.0119,0.9996,0.0230,partly
pass-through data buffers,pass-through bus,1309,1.2190,1.2178,0.0002,0.9990,0.0002,partly
"pass-through bus, all",subtotal,1955,3.7031,3.6999,0.0241,0.9991,0.0065,partly
u_accumulator registers,registers,349,1.8209,0.4271,0.0177,0.2345,0.0097,yes
u_core_reset registers,registers,2,0.0118,0.0118,0.0117,0.9958,0.9920,no
u_current_buffer registers,registers,463,1.4371,0.3894,0.0093,0.2709,0.0065,yes
u_interpolator registers,registers,141,1.1704,0.3097,0.0117,0.2646,0.0100,yes
u_lane registers,registers,480,4.2220,0.9226,0.0003,0.2185,0.0001,yes
u_registers registers,registers,134,0.1711,0.1704,0.1723,0.9960,1.0071,no
u_ring_node registers,registers,24,0.0318,0.0318,0.0374,0.9971,1.1735,no
u_ring_reset registers,registers,2,0.0024,0.0024,0.0024,0.9998,0.9973,no
u_sequencer registers,registers,523,0.2910,0.1663,0.1509,0.5713,0.5185,partly
u_solver registers,registers,482,0.3597,0.1026,0.0470,0.2854,0.1306,yes
u_window_cache registers,registers,882,3.4423,0.9497,0.0143,0.2759,0.0042,yes
"registers, all",subtotal,3482,12.9605,3.4838,0.4749,0.2688,0.0366,yes
u_accumulator logic,logic,1899,0.8312,0.1344,0.0002,0.1617,0.0003,yes
u_core_reset logic,logic,1,0.0000,0.0000,0.0000,1.0449,1.6729,no
u_current_buffer logic,logic,343,0.0835,0.0174,0.0000,0.2080,0.0004,yes
u_interpolator logic,logic,1926,0.9798,0.2347,0.0002,0.2396,0.0002,yes
u_lane logic,logic,6125,2.4244,0.5592,0.0008,0.2306,0.0003,yes
u_registers logic,logic,218,0.0039,0.0038,0.0037,0.9703,0.9559,no
u_ring_node logic,logic,121,0.0049,0.0048,0.0081,0.9855,1.6619,no
u_ring_reset logic,logic,1,0.0000,0.0000,0.0000,1.0492,1.7369,no
u_sequencer logic,logic,900,0.0318,0.0101,0.0045,0.3182,0.1420,yes
u_solver logic,logic,12222,0.5327,0.0511,0.0015,0.0958,0.0029,yes
u_window_cache logic,logic,1234,0.6230,0.1640,0.0001,0.2632,0.0002,yes
shared logic,logic,73,0.0032,0.0001,0.0000,0.0455,0.0029,yes
"logic, all",subtotal,25063,5.5184,1.1795,0.0193,0.2137,0.0035,yes
hold buffers,hold buffers,1127,0.1704,0.0430,0.0085,0.2526,0.0500,yes
"repair buffers, u_accumulator",repair buffers,111,0.0200,0.0042,0.0000,0.2101,0.0022,yes
"repair buffers, u_core_reset",repair buffers,100,0.0002,0.0002,0.0003,1.0479,1.7175,no
"repair buffers, u_current_buffer",repair buffers,622,0.3275,0.0796,0.0001,0.2431,0.0004,yes
"repair buffers, u_interpolator",repair buffers,164,0.0707,0.0157,0.0000,0.2224,0.0003,yes
"repair buffers, u_lane",repair buffers,581,0.6115,0.1193,0.0001,0.1951,0.0001,yes
"repair buffers, u_pass_through",repair buffers,96,0.0058,0.0058,0.0000,0.9962,0.0040,partly
"repair buffers, u_registers",repair buffers,115,0.0073,0.0072,0.0072,0.9887,0.9817,no
"repair buffers, u_ring_node",repair buffers,5,0.0004,0.0004,0.0008,0.9947,1.7992,no
"repair buffers, u_ring_reset",repair buffers,9,0.0000,0.0000,0.0000,1.0585,1.8775,no
"repair buffers, u_sequencer",repair buffers,446,0.0382,0.0050,0.0002,0.1307,0.0052,yes
"repair buffers, u_solver",repair buffers,2164,0.1582,0.0169,0.0003,0.1067,0.0018,yes
"repair buffers, u_window_cache",repair buffers,1486,0.9604,0.2363,0.0003,0.2460,0.0003,yes
"repair buffers, shared",repair buffers,570,0.0001,0.0001,0.0001,0.7716,0.7863,partly
"repair buffers, all",subtotal,6469,2.2002,0.4907,0.0095,0.2230,0.0043,yes
port buffers,port buffers,55,0.0108,0.0056,0.0080,0.5215,0.7444,partly
spare cells,spares,1064,0.0043,0.0035,0.0040,0.8153,0.9378,no
antenna diodes,other,119,0.0000,0.0000,0.0000,1.0002,1.1989,no
fill cells,other,100351,0.0000,0.0000,0.0000,,,-
tie cells,other,2570,0.0001,0.0001,0.0001,1.0000,1.0000,no
"other, all",subtotal,103040,0.0001,0.0001,0.0001,1.0000,1.0006,no
standard cells,total,143571,30.9776,11.6889,1.9994,0.3773,0.0645,yes
SRAM macros,macros,12,4.6629,0.4879,0.0023,0.1046,0.0005,yes
total,total,143583,35.6405,12.1768,2.0017,0.3417,0.0562,yes
