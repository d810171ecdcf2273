# Global-route estimate of a placed stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file place]

set stage $::env(STAGE)
read_db $results_dir/$stage.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -allow_congestion -congestion_report_file $reports_dir/${stage}_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
