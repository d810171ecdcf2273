rtl/mvr_accumulator.sv
rtl/mvr_solver.sv
rtl/mvr_reciprocal.sv
rtl/mvr_clock_gate.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/backend_tb.sv
