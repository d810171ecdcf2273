# Both modes at both corners on a routed database, with the flow's extraction
# or with parasitics given one SPEF a corner

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
source [settings_file route]

read_db $::env(TIMING_DB)
source $flow_dir/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics from sign-off (SPEF_DIR) for correlation, else extracted here
if {[info exists ::env(SPEF_DIR)]} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  }
  read_sdc $::env(SDC_FILE)
} else {
  read_extracted_parasitics $::env(SDC_FILE)
}

proc report_mode {mode} {
  global reports_dir timing_corners
  set path $reports_dir/timing_$mode.rpt
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} >> $path
  }
  foreach corner $timing_corners {
    foreach kind {max min} {
      set path [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
      puts [format "timing: %s %s %s %.3f ns from %s to %s" $mode $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

report_mode func
read_shift_mode
report_mode shift
