# Functional mode: core clock at 150 MHz, register ring at 27 MHz

create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 37.037 [get_ports ring_clk]

# The scan multiplexers pass functional data, because scan_en stays low outside test
set_case_analysis 0 [get_ports scan_en]
# test_mode stays low in the system, so every clock gate follows its enable and
# both resets are released through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mvr_common.tcl]

# Solver: the two multiply stages and the reciprocal's first product load two
# cycles after the registers that feed them, which do not load in the cycle
# between (assertions a_system_two_cycles, a_offset_two_cycles and
# a_seed_two_cycles in the RTL). Hold stays on the launching edge.
set solver_scaled [get_cells {u_solver.scale_second* u_solver.scale_exponent* u_solver.scale_a* u_solver.scale_b*
    u_solver.scale_c* u_solver.scale_p* u_solver.scale_q*}]
set solver_system [get_cells {u_solver.system_second* u_solver.system_exponent* u_solver.system_det*
    u_solver.system_nu* u_solver.system_nv*}]
set solver_reciprocal [get_cells {u_solver.u_reciprocal.reciprocal*}]
set solver_offset [get_cells {u_solver.offset_second* u_solver.offset_positive* u_solver.offset_exponent*
    u_solver.offset_shift* u_solver.offset_det* u_solver.offset_x* u_solver.offset_y*}]
set reciprocal_normal [get_cells {u_solver.u_reciprocal.normal_positive* u_solver.u_reciprocal.normal_shift*
    u_solver.u_reciprocal.normal_mantissa*}]
set reciprocal_seed [get_cells {u_solver.u_reciprocal.seed_positive* u_solver.u_reciprocal.seed_shift*
    u_solver.u_reciprocal.seed_fraction* u_solver.u_reciprocal.seed_upper* u_solver.u_reciprocal.seed_lower*}]

# Scaled sums to determinant and numerators, two cycles (a_system_two_cycles)
set_multicycle_path -setup 2 -from $solver_scaled -to $solver_system
# and their hold on the launching edge
set_multicycle_path -hold 1 -from $solver_scaled -to $solver_system
# Numerators and reciprocal to the offsets, two cycles (a_offset_two_cycles)
set_multicycle_path -setup 2 -from [concat $solver_system $solver_reciprocal] -to $solver_offset
# and their hold on the launching edge
set_multicycle_path -hold 1 -from [concat $solver_system $solver_reciprocal] -to $solver_offset
# Normalized mantissa to the seed and first product, two cycles (a_seed_two_cycles)
set_multicycle_path -setup 2 -from $reciprocal_normal -to $reciprocal_seed
# and their hold on the launching edge
set_multicycle_path -hold 1 -from $reciprocal_normal -to $reciprocal_seed
