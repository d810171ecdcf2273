# Worst paths into the registers that a change adds or alters, with
# sign-off's parasitics: setup at the slow corner, hold at the fast one, in
# the mode given. Each corner runs in a session of its own, since with two
# corners loaded the clock latencies mix.

set flow_dir [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set timing_corners [list $corner]
source $flow_dir/setup.tcl

read_db $::env(CHANGE_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
read_sdc $::env(SDC_FILE)

# Data pins in the functional mode; scan inputs of the registers and of
# their chain successors in the shift mode
set block [ord::get_db_block]
set instances {}
if {[info exists ::env(CHANGE_MAP)]} {
  set map [open $::env(CHANGE_MAP)]
  foreach line [split [read $map] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[llength $words] == 2} {
      dict set instances [lindex $words 1] [lindex $words 0]
    }
  }
  close $map
}
set pins {}
set registers [open $::env(CHANGE_REGISTERS)]
foreach line [split [read $registers] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name eq ""} {
    continue
  }
  set name [string map {[ \\[ ] \\]} $name]
  if {[dict exists $instances $name]} {
    set name [dict get $instances $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "change_paths: no register $name"
  }
  if {$::env(MODE) eq "func"} {
    lappend pins [get_pins "[$inst getName]/D"]
    continue
  }
  lappend pins [get_pins "[$inst getName]/SCD"]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/SCD"]
    }
  }
}
close $registers
puts "change_paths: [llength $pins] endpoints in the $::env(MODE) mode"

# The worst path of each path group, crossings under max_delay included
set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -to $pins -path_delay $kind -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $results_dir/change_paths_$::env(MODE)_$corner.rpt
set worst ""
foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts [format "change_paths: %s %s %s slack %.3f ns from %s to %s" $::env(MODE) $corner \
  [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
