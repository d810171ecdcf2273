# Worst setup paths at the slow corner, by the part of the design they cross

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file route]

read_db $::env(PATH_GROUPS_DB)
set block [ord::get_db_block]

# Stage of the database. The tree builder marks its nets as clock nets, and
# only a routed database has wires. The constraints propagate the clocks
# when ::clock_tree_built is set.
set ::clock_tree_built 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set ::clock_tree_built 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
if {$routed} {
  read_extracted_parasitics $::env(SDC_FILE)
} else {
  estimate_parasitics -placement
  # The port delays follow the clock arrivals, which the first read took
  # without wires, so a built tree has its constraints read again
  if {$::clock_tree_built} {
    read_sdc $::env(SDC_FILE)
  }
}
puts [format "path_groups: %s, %s clocks, %s" [file tail $::env(PATH_GROUPS_DB)] \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] \
  [expr {$routed ? "extracted wires" : "placement estimate"}]]

# Paths closer to failing than this are counted
set near_margin 0.75

# Groups in the order they are matched
set group_names {solver sram_read interpolator lanes accumulator result pass_through clock_gates ring other}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_property $pin instance]
}

proc any_match {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_gate_enable {pin} {
  set inst [pin_instance $pin]
  expr {$inst ne "" && [get_property $inst is_clock_gate]}
}

# A path goes to the first group that its startpoint or endpoint matches.
# The reciprocal is u_solver.u_reciprocal, so the solver's pattern takes it.
proc path_group {start end clocks} {
  set names [list [get_full_name $start] [get_full_name $end]]
  set start_inst [pin_instance $start]

  if {[any_match $names {u_solver.*}]} {
    return solver
  }
  if {$start_inst ne "" && [string match RM_IHPSG13_* [get_property $start_inst ref_name]]
      && [get_property $start direction] eq "output"} {
    return sram_read
  }
  if {[any_match $names {u_interpolator.*}]} {
    return interpolator
  }
  if {[any_match $names {{u_lane\[*}}]} {
    return lanes
  }
  if {[any_match $names {u_accumulator.*}]} {
    return accumulator
  }
  if {[any_match $names {u_sequencer.final_* u_sequencer.vector_* u_sequencer.vout_write_data* vout_*}]} {
    return result
  }
  if {[any_match $names {u_pass_through.* pt_in_* pt_out_*}]} {
    return pass_through
  }
  if {[clock_gate_enable $end]} {
    return clock_gates
  }
  if {"ring_clk" in $clocks || [any_match $names {u_registers.* u_ring_node.* ring_*}]} {
    return ring
  }
  return other
}

# Worst path to every endpoint. An endpoint that is reached from both
# clocks has a path in each clock's group, and keeps the worse.
set worst_to [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst_to $end_name] || $slack < [lindex [dict get $worst_to $end_name] 0]} {
    dict set worst_to $end_name [list $slack $path]
  }
}

foreach group $group_names {
  set endpoints($group) 0
  set near($group) 0
  set worst_slack($group) ""
}
set absorbed_gates 0
set absorbed_gate_slack ""
dict for {end_name entry} $worst_to {
  lassign $entry slack path
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    if {$clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set end [get_property $path endpoint]
  set group [path_group [get_property $path startpoint] $end $clocks]
  incr endpoints($group)
  if {$slack < $near_margin} {
    incr near($group)
  }
  if {$worst_slack($group) eq "" || $slack < $worst_slack($group)} {
    set worst_slack($group) $slack
    set worst_path($group) $path
  }
  if {$group ne "clock_gates" && [clock_gate_enable $end]} {
    incr absorbed_gates
    if {$absorbed_gate_slack eq "" || $slack < $absorbed_gate_slack} {
      set absorbed_gate_slack $slack
      set absorbed_gate_pin $end_name
    }
  }
}

# Cells between the startpoint and the endpoint, and how many of them are
# buffers or inverters
proc path_cells {path} {
  set start_inst [pin_instance [get_property $path startpoint]]
  set end_inst [pin_instance [get_property $path endpoint]]
  set cells {}
  set repeaters 0
  foreach point [get_property $path points] {
    set inst [pin_instance [get_property $point pin]]
    if {$inst eq "" || $inst eq $start_inst || $inst eq $end_inst} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        incr repeaters
      }
    }
  }
  list [llength $cells] $repeaters
}

# Table
set table_file $reports_dir/path_groups.txt
set table [open $table_file w]
puts $table "Setup at the slow corner, [file tail $::env(PATH_GROUPS_DB)]:\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks,\
  [expr {$routed ? "extracted wires" : "placement estimate"}]"
puts $table ""
set row_format "%-13s %9s %8s %8s %6s %6s  %s"
puts $table [format $row_format group endpoints worst "< $near_margin" cells logic "startpoint -> endpoint"]
foreach group $group_names {
  if {!$endpoints($group)} {
    puts $table [format $row_format $group 0 - - - - ""]
    continue
  }
  set path $worst_path($group)
  lassign [path_cells $path] cells repeaters
  puts $table [format $row_format $group $endpoints($group) [format %.3f $worst_slack($group)] \
    $near($group) $cells [expr {$cells - $repeaters}] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}
puts $table ""
puts $table "Cells are the stages between startpoint and endpoint, logic the stages that are not buffers or inverters."
if {$absorbed_gates} {
  puts $table [format "Clock-gate enables counted in earlier groups: %d, worst %.3f ns at %s" \
    $absorbed_gates $absorbed_gate_slack $absorbed_gate_pin]
}
close $table

set table [open $table_file]
puts [read $table]
close $table

# Full report of each group's worst path
set worst_file $reports_dir/path_groups_worst.rpt
close [open $worst_file w]
foreach group $group_names {
  if {!$endpoints($group)} {
    continue
  }
  set path $worst_path($group)
  set start [get_property $path startpoint]
  set start_inst [pin_instance $start]
  set from [expr {$start_inst eq "" ? $start : $start_inst}]
  set file [open $worst_file a]
  puts $file "Group $group"
  close $file
  report_checks -path_delay max -from $from -to [get_property $path endpoint] -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $worst_file
}
puts "path_groups: table in $table_file, worst paths in $worst_file"
