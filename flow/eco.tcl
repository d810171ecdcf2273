# Release 1.1 ECO on the 1.0 routed database: new D cones for the changed
# result registers, legal places for the new cells with every 1.0 cell
# locked, and routing of the changed nets alone

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
source $flow_dir/place_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/eco_settings.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Names as the database keeps them: a bracket inside an escaped name is
# escaped, a bus bit's is not
proc find_object {kind name {required 1}} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  if {$required} {
    error "eco: no [string tolower $kind] $name in the database"
  }
  return NULL
}

proc report_timing_state {stage} {
  global reports_dir timing_corners
  set path $reports_dir/$stage.rpt
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $path
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  foreach corner $timing_corners {
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# Both modes on extracted wires. The port delays count from the mean clock
# arrival, so the constraints are read again once the wires are extracted.
proc time_both_modes {stage} {
  global extraction
  extract_parasitics {*}$extraction
  read_sdc $::env(SDC_FILE)
  report_timing_state ${stage}_func
  read_shift_mode
  report_timing_state ${stage}_shift
  read_sdc $::env(SDC_FILE)
}

proc worst_slacks {} {
  global timing_corners
  set slacks {}
  foreach corner $timing_corners {
    lappend slacks [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
  }
  return $slacks
}

# Worst paths into the changed registers, at the slow corner for setup and
# the fast one for hold
proc report_changed_paths {stage} {
  global eco_registers reports_dir
  set pins {}
  foreach entry $eco_registers {
    lassign $entry name pin net
    lappend pins [get_pins "[[find_object Inst $name] getName]/$pin"]
  }
  report_checks -to $pins -path_delay max -scenes slow -fields {slew cap fanout} > $reports_dir/${stage}_changed.rpt
  report_checks -to $pins -path_delay min -scenes fast -fields {slew cap fanout} >> $reports_dir/${stage}_changed.rpt
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -to $pins -path_delay $kind -scenes $corner] 0]
    puts [format "%s: changed logic, %s %s slack %.3f ns from %s to %s" $stage $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Cells present before the ECO, with their places and states
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "7_0_start: [dict size $start_cells] cells"
time_both_modes 7_0_start
set start_slacks [worst_slacks]

# Global routing follows the edits from here on
global_route -start_incremental

# Registers of the patch
source $::env(ECO_PATCH)
set old_d_nets {}
foreach entry $eco_registers {
  lassign $entry name pin net
  set inst [find_object Inst $name]
  if {![[$inst getMaster] isSequential]} {
    error "eco: $name is no register"
  }
  set iterm [$inst findITerm $pin]
  lappend old_d_nets [[$iterm getNet] getName]
}
puts "7_1_patch: [llength $eco_registers] registers change their D input"
report_changed_paths 7_0_start

# New cells and nets
set touched_nets {}
foreach net $eco_nets {
  odb::dbNet_create $block $net
  lappend touched_nets $net
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master $name
  lappend new_cells $name
}
foreach entry $eco_connections {
  lassign $entry name pin net
  set inst [find_object Inst $name]
  set net_object [find_object Net $net]
  [$inst findITerm $pin] connect $net_object
  lappend touched_nets [$net_object getName]
}

# D inputs onto the new cones
foreach entry $eco_registers {
  lassign $entry name pin net
  set iterm [[find_object Inst $name] findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net_object [find_object Net $net]
  $iterm connect $net_object
  lappend touched_nets [$net_object getName]
}

# Old cones: gates that now drive nothing go, back to the registers and ports
# An antenna diode is no load
proc has_loads {net} {
  global diode_cell
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set pending $old_d_nets
while {[llength $pending] > 0} {
  set net [find_object Net [lindex $pending 0] 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
      lappend removed_cells [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "7_1_patch: [llength $new_cells] cells added, [llength $removed_cells] removed: [join $removed_cells { }]"

# Targets: the mean place of each new cell's connected pins, in a few
# rounds so that chains of new cells settle
foreach name $new_cells {
  dict set target $name {}
}
for {set round 0} {$round < 4} {incr round} {
  foreach name $new_cells {
    set inst [find_object Inst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells [$other_inst getName]] >= 0} {
          set place [dict get $target [$other_inst getName]]
          if {$place eq ""} {
            continue
          }
        } else {
          set place [$other_inst getLocation]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set target $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# Fillers give way around each target, and the new cells are legalized
# with every 1.0 cell locked
set removed_fillers 0
foreach name $new_cells {
  set place [dict get $target $name]
  if {$place eq ""} {
    error "eco: no target for $name"
  }
  lassign $place x y
  set inst [find_object Inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set half_width [expr {[um $eco_filler_clearance] + [[$inst getMaster] getWidth]}]
  set half_height [expr {[[$inst getMaster] getHeight] * 3 / 2}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width
        && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      odb::dbInst_destroy $other
      incr removed_fillers
    }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set displacement 0.0
foreach name $new_cells {
  set inst [find_object Inst $name]
  lassign [dict get $target $name] x y
  lassign [$inst getLocation] new_x new_y
  set displacement [expr {max($displacement, [dbu [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
check_placement
global_connect
puts [format "7_1_patch: %d fillers removed, new cells at most %.1f um from their targets" $removed_fillers $displacement]
write_db $results_dir/7_1_patch.odb

# Routing of the changed nets alone
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "7_2_route: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports_dir/7_2_congestion.rpt
detailed_route -output_drc $reports_dir/7_2_route_drc.rpt -verbose 1
puts "7_2_route: [check_antennas -report_file $reports_dir/7_2_antennas.rpt] antenna violations"
write_db $results_dir/7_2_route.odb
time_both_modes 7_2_route
report_changed_paths 7_2_route

# Local repair, only where the edit lost slack below zero. The flow's own
# timing reads some port paths worse than sign-off does, so the start's
# slacks are the reference, not zero.
set repair_needed 0
foreach slack [worst_slacks] start $start_slacks {
  if {$slack < 0 && $slack < $start - 0.001} {
    set repair_needed 1
  }
}
if {$repair_needed} {
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/7_3_route_drc.rpt -verbose 1
  puts "7_3_repair: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
  time_both_modes 7_3_repair
  report_changed_paths 7_3_repair
}
write_db $results_dir/7_3_repair.odb

# Fill, checks and the final views
filler_placement $filler_cells
global_connect
check_placement
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] x y
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
  }
}
set gone [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "7_4_fill: $added cells added and $gone removed, fillers included; $moved 1.0 cells moved"
drt::check_drc -output_file $reports_dir/7_4_drc.rpt
puts "7_4_fill: [regexp -all {violation type} [read [open $reports_dir/7_4_drc.rpt]]] router violations"
puts "7_4_fill: [check_antennas -report_file $reports_dir/7_4_antennas.rpt] antenna violations"

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_cells $results_dir/final.v
