# Final database, DEF and netlist, with the checks of the router

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file route]

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

drt::check_drc -output_file $reports_dir/final_drc.rpt
set markers [regexp -all {violation type} [read [open $reports_dir/final_drc.rpt]]]
puts "final: [llength [$block getInsts]] instances, $markers router violations"
puts "final: [check_antennas -report_file $reports_dir/final_antennas.rpt] antenna violations"
puts "final: [flow_hook wiring_faults] wiring faults"

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_cells $results_dir/final.v
