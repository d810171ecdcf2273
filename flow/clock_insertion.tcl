# Clock arrival at the registers and SRAMs at the slow corner, on sign-off's parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file cts]
set lead_lines {}
set short_leads {}

foreach path [list $::env(CLOCK_DB) $::env(SPEF_FILE)] {
  if {![file exists $path]} {
    error "clock_insertion: no $path"
  }
}

# Constraints after the parasitics, since the port delays follow the clock
# arrivals at the registers
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# Count, min, mean and max of a list of arrivals
proc spread {arrivals} {
  if {![llength $arrivals]} {
    return {0 {} {} {}}
  }
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

set report_file $reports_dir/clock_insertion.txt
set report [open $report_file w]
puts $report "Clock arrival from the clock port at the slow corner (ns), [file tail $::env(CLOCK_DB)]\
  with [file tail $::env(SPEF_FILE)]"
puts $report ""
set row_format "%-9s %-10s %6s %7s %7s %7s %7s"
puts $report [format $row_format clock sinks count min mean max skew]

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  # A register on the falling edge would count from the clock's fall, which
  # the rising arrivals below leave out, so it stops the report
  if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    error "clock_insertion: $clock has registers on its falling edge"
  }

  # Rising arrival at each clock pin, midway between early and late as
  # sign-off takes it, with the earliest and latest for the OCV spread
  set registers {}
  set srams {}
  set early_arrivals {}
  set late_arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[llength [get_property $pin clocks]] != 1} {
      error "clock_insertion: [get_full_name $pin] has more than one clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set arrival [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
      lappend srams $arrival
    } else {
      lappend registers $arrival
      lappend early_arrivals $early
      lappend late_arrivals $late
    }
  }
  if {![llength $registers]} {
    error "clock_insertion: $clock reaches no register"
  }

  lassign [spread [lmap entry $registers {lindex $entry 0}]] count low mean high
  set skew [expr {$high - $low}]
  lassign [spread [lmap entry $srams {lindex $entry 0}]] sram_count sram_low sram_mean sram_high
  puts $report [format $row_format $clock registers $count [ns $low] [ns $mean] [ns $high] [ns $skew]]
  puts $report [format $row_format "" SRAMs $sram_count [ns $sram_low] [ns $sram_mean] [ns $sram_high] ""]
  foreach entry [lsort -real -index 0 $srams] {
    lassign $entry arrival name
    set lead [expr {$mean - $arrival}]
    lappend lead_lines [format "%s leads the %s registers' mean by %s ns" $name $clock [ns $lead]]
    if {$lead < $macro_clock_lead} {
      lappend short_leads "$name [ns $lead]"
    }
  }
  set ordered [lsort -real -index 0 $registers]
  lappend notes "$clock: first register [lindex $ordered 0 1] at [ns $low], last [lindex $ordered end 1] at\
    [ns $high]; early and late arrivals at the registers from [ns [tcl::mathfunc::min {*}$early_arrivals]]\
    to [ns [tcl::mathfunc::max {*}$late_arrivals]]"

  set summary [format "%s registers %d, %s to %s, mean %s, skew %s ns" \
    $clock $count [ns $low] [ns $high] [ns $mean] [ns $skew]]
  if {$sram_count} {
    append summary [format "; SRAM clock pins %d, %s to %s, mean %s ns" \
      $sram_count [ns $sram_low] [ns $sram_high] [ns $sram_mean]]
  } else {
    append summary "; no SRAM clock pins"
  }
  puts "clock_insertion: $summary"
}

puts $report ""
puts $report "Each arrival is taken midway between the early and the late one, and the skew is max - min over the registers."
foreach note $notes {
  puts $report $note
}
puts $report ""
foreach line $lead_lines {
  puts $report $line
}
close $report
puts "clock_insertion: report in $report_file"

# The SRAM reads are timed with the macro clocks at least this far ahead,
# which the clock tree stage sets on estimated wires
if {[llength $short_leads]} {
  error "clock_insertion: SRAM clocks under a lead of $macro_clock_lead ns: [join $short_leads {, }]"
}
puts "clock_insertion: every SRAM clock pin leads its registers' mean by at least $macro_clock_lead ns"
