# Worst paths into the ECO's changed registers, on the routed ECO database
# with sign-off's parasitics, setup at the slow corner and hold at the fast

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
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

report_checks -to $pins -path_delay max -scenes slow -fields {slew cap fanout} > $results_dir/changed_paths.rpt
report_checks -to $pins -path_delay min -scenes fast -fields {slew cap fanout} >> $results_dir/changed_paths.rpt
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -scenes $corner] 0]
  puts [format "eco_paths: %s %s slack %.3f ns from %s to %s" $corner \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
