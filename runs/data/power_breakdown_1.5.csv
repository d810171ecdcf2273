row,kind,cells,full_mw,quarter_mw,idle_mw,quarter_over_full,idle_over_full,scales_with_load
clk root,clock,31,0.7757,0.7757,0.7757,1.0000,1.0000,no
clk clock gates,clock,98,0.4378,0.2494,0.1679,0.5697,0.3834,partly
"clk behind the gates, tree",clock,761,4.5519,1.1950,0.0056,0.2625,0.0012,yes
"clk behind the gates, delay cells",clock,415,0.5650,0.1653,0.0014,0.2925,0.0025,yes
"clk ungated branch, tree",clock,26,0.4127,0.4127,0.4127,1.0000,1.0000,no
"clk ungated branch, delay cells",clock,24,0.0653,0.0653,0.0653,1.0000,1.0000,no
ring_clk network,clock,24,0.0658,0.0658,0.0658,1.0000,1.0001,no
"clock, all",subtotal,1379,6.8742,2.9293,1.4944,0.4261,0.2174,partly
pass-through registers,pass-through bus,546,2.1653,2.1639,0.0133,0.9994,0.0062,partly
pass-through clock cells,pass-through bus,99,0.5228,0.5226,0.0247,0.9996,0.0472,partly
pass-through data buffers,pass-through bus,1306,1.4055,1.4047,0.0002,0.9994,0.0002,partly
"pass-through bus, all",subtotal,1951,4.0937,4.0912,0.0383,0.9994,0.0094,partly
u_accumulator registers,registers,349,2.0722,0.4785,0.0197,0.2309,0.0095,yes
u_core_reset registers,registers,2,0.0142,0.0132,0.0130,0.9284,0.9184,no
u_current_buffer registers,registers,463,1.6646,0.4493,0.0101,0.2699,0.0061,yes
u_interpolator registers,registers,141,1.3650,0.3606,0.0131,0.2642,0.0096,yes
u_lane registers,registers,480,4.8350,1.0511,0.0003,0.2174,0.0001,yes
u_registers registers,registers,137,0.1798,0.1794,0.1813,0.9980,1.0084,no
u_ring_node registers,registers,24,0.0313,0.0313,0.0367,0.9986,1.1727,no
u_ring_reset registers,registers,2,0.0024,0.0024,0.0024,0.9998,0.9976,no
u_sequencer registers,registers,523,0.3311,0.1869,0.1696,0.5645,0.5123,partly
u_solver registers,registers,485,0.4346,0.1354,0.0709,0.3115,0.1631,yes
u_window_cache registers,registers,882,3.8805,1.0678,0.0129,0.2752,0.0033,yes
"registers, all",subtotal,3488,14.8108,3.9558,0.5300,0.2671,0.0358,yes
u_accumulator logic,logic,1816,0.8149,0.1232,0.0002,0.1512,0.0003,yes
u_core_reset logic,logic,1,0.0000,0.0000,0.0000,1.0494,1.5837,no
u_current_buffer logic,logic,351,0.0990,0.0228,0.0000,0.2299,0.0004,yes
u_interpolator logic,logic,1950,1.1736,0.2806,0.0002,0.2391,0.0002,yes
u_lane logic,logic,6111,2.8785,0.6527,0.0008,0.2268,0.0003,yes
u_registers logic,logic,249,0.0033,0.0032,0.0032,0.9652,0.9554,no
u_ring_node logic,logic,151,0.0054,0.0053,0.0090,0.9848,1.6799,no
u_ring_reset logic,logic,1,0.0000,0.0000,0.0000,1.0405,1.4788,no
u_sequencer logic,logic,1002,0.0455,0.0122,0.0050,0.2678,0.1091,yes
u_solver logic,logic,12179,0.5673,0.0539,0.0015,0.0950,0.0027,yes
u_window_cache logic,logic,1238,0.6710,0.1787,0.0001,0.2663,0.0002,yes
shared logic,logic,2,0.0007,0.0007,0.0012,1.0156,1.8155,no
"logic, all",subtotal,25051,6.2591,1.3332,0.0213,0.2130,0.0034,yes
hold buffers,hold buffers,1030,0.2179,0.0498,0.0070,0.2285,0.0319,yes
"repair buffers, u_accumulator",repair buffers,225,0.0799,0.0153,0.0001,0.1916,0.0009,yes
"repair buffers, u_core_reset",repair buffers,99,0.0002,0.0002,0.0003,1.0560,1.6616,no
"repair buffers, u_current_buffer",repair buffers,620,0.4104,0.1011,0.0001,0.2463,0.0003,yes
"repair buffers, u_interpolator",repair buffers,179,0.0879,0.0199,0.0000,0.2266,0.0002,yes
"repair buffers, u_lane",repair buffers,629,0.7598,0.1473,0.0001,0.1939,0.0001,yes
"repair buffers, u_pass_through",repair buffers,153,0.0063,0.0062,0.0000,0.9969,0.0042,partly
"repair buffers, u_registers",repair buffers,59,0.0066,0.0066,0.0065,0.9923,0.9869,no
"repair buffers, u_ring_node",repair buffers,20,0.0153,0.0152,0.0269,0.9888,1.7546,no
"repair buffers, u_ring_reset",repair buffers,20,0.0000,0.0000,0.0000,1.0571,1.6746,no
"repair buffers, u_sequencer",repair buffers,433,0.0413,0.0051,0.0001,0.1225,0.0026,yes
"repair buffers, u_solver",repair buffers,1819,0.1572,0.0172,0.0002,0.1094,0.0013,yes
"repair buffers, u_window_cache",repair buffers,1383,1.0842,0.2696,0.0003,0.2486,0.0003,yes
"repair buffers, shared",repair buffers,667,0.0068,0.0068,0.0122,0.9980,1.7971,no
"repair buffers, all",subtotal,6306,2.6559,0.6104,0.0469,0.2298,0.0177,yes
port buffers,port buffers,67,0.0105,0.0032,0.0023,0.3025,0.2171,partly
spare cells,spares,1140,0.0002,0.0002,0.0002,1.0000,1.0000,no
antenna diodes,other,129,0.0000,0.0000,0.0000,1.0052,1.2241,no
fill cells,other,100341,0.0000,0.0000,0.0000,,,-
tie cells,other,2570,0.0001,0.0001,0.0001,1.0000,1.0000,no
"other, all",subtotal,103040,0.0001,0.0001,0.0001,1.0000,1.0007,no
standard cells,total,143452,34.9224,12.9731,2.1404,0.3715,0.0613,yes
SRAM macros,macros,12,5.1365,0.5397,0.0023,0.1051,0.0004,yes
total,total,143464,40.0590,13.5128,2.1427,0.3373,0.0535,yes
