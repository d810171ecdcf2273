# Worst paths into the ECO's changed registers, on the routed ECO database
# with sign-off's parasitics: setup at the slow corner, hold at the fast one.
# Each corner runs in a session of its own, since with two corners loaded
# the clock latencies mix.

set flow_dir [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set timing_corners [list $corner]
source $flow_dir/setup.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
read_sdc $::env(SDC_FILE)

set pins {}
set registers [open $::env(ECO_REGISTERS)]
foreach line [split [read $registers] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name eq ""} {
    continue
  }
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_paths: no register $name"
  }
  lappend pins [get_pins "[$inst getName]/D"]
}
close $registers
puts "eco_paths: [llength $pins] changed registers"

set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -to $pins -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} \
  > $results_dir/changed_paths_$corner.rpt
foreach kind [list $kind] {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind] 0]
  puts [format "eco_paths: %s %s slack %.3f ns from %s to %s" $corner \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
