# Global route and repair on it, antennas, detailed route and repair on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
source [settings_file place]
source [settings_file route]
source [settings_file cts]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc report_stage {stage} {
  global reports_dir timing_corners
  set path $reports_dir/$stage.rpt
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_design_area >> $path
  foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $path
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  foreach corner $timing_corners {
    puts [format "%s: %s setup %.3f ns, total %.2f ns, hold %.3f ns, total %.2f ns" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Spaced nets: each register's data nets, followed through buffers and
# inverters to the next register or pin
proc repeater {inst} {
  expr {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]
        || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
        || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]}
}

proc signal_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc spaced_forward {net} {
  global spaced_nets
  dict set spaced_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      set output [signal_pin $inst OUTPUT]
      if {$output ne ""} {
        spaced_forward [$output getNet]
      }
    }
  }
}

proc spaced_backward {net} {
  global spaced_nets
  dict set spaced_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [repeater $inst]} {
      set input [signal_pin $inst INPUT]
      if {$input ne ""} {
        spaced_backward [$input getNet]
      }
    }
  }
}

if {[info exists spaced_registers]} {
  create_ndr -name spaced_nets -spacing $spaced_nets_spacing
  set spaced_nets {}
  set registers 0
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $spaced_registers {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr registers
    spaced_backward [[$inst findITerm D] getNet]
    spaced_forward [[$inst findITerm Q] getNet]
  }
  if {$registers == 0} {
    error "no register matches $spaced_registers"
  }
  foreach name [dict keys $spaced_nets] {
    assign_ndr -ndr spaced_nets -net $name
  }
  puts "spaced_nets: [dict size $spaced_nets] nets of $registers registers at spacing $spaced_nets_spacing"
}

# Global route, which stops on overflow
global_route -verbose -congestion_report_file $reports_dir/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_grt

# Repair on the global routes, both modes
global_route -start_incremental
repair_design -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
read_shift_mode
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Functional mode again: the shift mode's hold cells sit on functional paths
# too, and have taken up to 0.5 ns of their setup slack
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_2_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_2_grt_repaired

# Antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/6_2_antennas.rpt

detailed_route -output_drc $reports_dir/6_3_route_drc.rpt -verbose 1
write_db $results_dir/6_3_droute.odb

# Repair on extracted wires, both modes
set cells_before [llength [$block getInsts]]
use_lef_cut_resistance
flow_hook repair_extracted
read_shift_mode
read_extracted_parasitics $::env(SHIFT_SDC_FILE)
report_stage 6_4_shift
flow_hook repair_extracted

# Clock leaves that the tree stage gave a buf_2 by their pin count alone.
# Where one drives registers spread wider than the builder's own buf_2
# leaves, their clock pins can miss the clock slew limit at the typical
# corner, so it goes back to the leaf size, and the cells and nets that
# move are routed again.
set wide_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $small_leaf_buffer} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_net [$iterm getNet]
    }
  }
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$leaf_net getITerms] {
    set sink [$iterm getInst]
    lappend xs [[$sink getBBox] xCenter]
    lappend ys [[$sink getBBox] yCenter]
    if {$sink ne $inst && ![string match *lgcp* [[$sink getMaster] getName]]} {
      incr registers
    }
  }
  set span [dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$registers > 0 && $span > $small_leaf_span} {
    lappend wide_leaves $inst
  }
}

# The ungated registers' branch toggles in every cycle at any load, so its
# buffers below the branch's first one are held to the leaf size too
set free_branch_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk_free* [$inst getName]]
      && [lsearch -exact $clock_buffers [[$inst getMaster] getName]] > [lsearch -exact $clock_buffers $leaf_clock_buffer]} {
    lappend free_branch_buffers $inst
  }
}
set wide_leaves [concat $wide_leaves $free_branch_buffers]
if {[llength $wide_leaves] > 0} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set leaf_master [[ord::get_db] findMaster $leaf_clock_buffer]
  foreach inst $wide_leaves {
    $inst swapMaster $leaf_master
  }
  detailed_placement
  set moved_nets {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $wide_leaves $inst] < 0 && [dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set moved_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [dict values $moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/6_4_leaf_drc.rpt -verbose 0
}
puts "6_4_leaves: [expr {[llength $wide_leaves] - [llength $free_branch_buffers]}] clock leaves and [llength $free_branch_buffers] ungated branch buffers to $leaf_clock_buffer, [expr {[llength $wide_leaves] ? [dict size $moved_nets] : 0}] nets routed again"

# Scan enable, from its port to the scan flops at the slow corner
report_checks -from [get_ports scan_en] -path_delay max -scenes slow -group_path_count 3 \
  -fields {slew cap fanout} > $reports_dir/6_4_scan_enable.rpt
report_checks -from [get_ports scan_en] -path_delay min -scenes fast \
  >> $reports_dir/6_4_scan_enable.rpt
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind -scenes $corner] 0]
  if {$path eq ""} {
    error "route: no timed path from scan_en in the shift mode"
  }
  puts [format "6_4_scan_enable: %s %s slack %.3f ns to %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

read_extracted_parasitics $::env(SDC_FILE)
puts "6_4_routed: [expr {[llength [$block getInsts]] - $cells_before}] cells added on extracted wires"
report_stage 6_4_routed

filler_placement $filler_cells
global_connect
check_placement
puts "6_route: [check_antennas -report_file $reports_dir/6_4_antennas.rpt] antenna violations"
puts "6_route: [flow_hook wiring_faults] wiring faults"

write_db $results_dir/6_route.odb
