# Placement: global, design repair, detailed, setup repair at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file place]

read_db $results_dir/2_scan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_stage {stage} {
  global reports_dir
  set path $reports_dir/$stage.rpt
  report_worst_slack -max > $path
  report_tns >> $path
  report_design_area >> $path
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "$stage: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns"
}

# Global placement
global_placement {*}$gpl_mode -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_stage 3_gpl
write_db $results_dir/3_gpl.odb
write_def $results_dir/3_gpl.def

# Slew, load and fanout, then legal places
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
report_stage 4_repair

# Setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_stage 4_place
source $flow_dir/place_checks.tcl

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
