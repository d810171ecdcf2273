# Clock trees, macro clocks ahead of the registers, repair at both corners

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
source [settings_file place]
source [settings_file cts]

read_db $::env(PLACE_DB)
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

# Worst hold slack into the SRAMs, by corner and pin group
proc report_macro_hold {stage} {
  global reports_dir timing_corners
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set path $reports_dir/${stage}_macro_hold.rpt
  close [open $path w]
  foreach corner $timing_corners {
    foreach group {A_DIN A_ADDR A_WEN A_MEN B_DIN B_ADDR B_WEN B_MEN} {
      set pins [get_pins -of_objects $macros -filter "lib_pin_name =~ ${group}*"]
      report_checks -path_delay min -scenes $corner -to $pins -group_path_count 1 >> $path
      with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -to $pins -group_path_count 1 -format slack_only
      }
      if {[regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} {
        puts [format "%s: %s hold at %s %.3f ns" $stage $corner $group $slack]
      }
    }
  }
}

# Late arrival of the rising clock edge at a pin, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A buffer of its own at every port but the clocks, at the port's pin, which
# the repairs keep
flow_hook keep_port_buffers
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {![is_buffer [$iterm getInst]] || ([$bterm getIoType] eq "OUTPUT" && [$iterm isInputSignal])} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }

  # The port keeps its net, whose name is the port's, and the cells move to a new one
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
  set inner_net [odb::dbNet_create $block port_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [um 5])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [um 4])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
detailed_placement
puts "5_0_ports: $port_buffers port buffers"

# Clock gates that drive SRAMs, found before the tree buffers their outputs
set macro_gates {}
foreach inst [find_insts sg13g2_slgcp_* *] {
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macro_gates $inst
      break
    }
  }
}

# Hold with ideal clocks
estimate_parasitics -placement
report_macro_hold 5_0_ideal

# SRAM clock gates start at their macro's clock pins. Once the tree stands,
# the legalizations of the delay rounds and the setup repairs pull each gate
# and its buffer towards the core, up to 430 um from the pins on this
# outline. Over that wire the kit's clock gate, which comes in one size,
# gives up to 0.59 ns of slew at an SRAM clock pin at the slow corner, where
# the SRAM allows 0.595, so each gate drives its pins through a buffer (0.12
# to 0.17 ns). The long wire then lies behind the gate and toggles only in
# the macro's access cycles. Holding the gates at the pins moves it ahead of
# the gate, where it toggles in every cycle, and sends more gates up the root.
set drive_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach gate $macro_gates {
  set x 0
  set y 0
  set pins {}
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins $iterm
    }
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set buffer [odb::dbInst_create $block $drive_master macro_clock_drive_$index]
  set driven [odb::dbNet_create $block macro_clock_$index]
  $driven setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x $y
  incr index
}
global_connect
detailed_placement

# The registers on the clock port share one buffer, so that their branch is
# delayed like a gated one
set free_pins {}
set x 0
set y 0
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend free_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
}
set free_count [llength $free_pins]
set free_buffer [insert_buffer -buffer_cell $free_buffer_cell -load_pins $free_pins \
  -buffer_name clk_free -net_name clk_free \
  -location [list [dbu [expr {$x / $free_count}]] [dbu [expr {$y / $free_count}]]]]
puts "5_1_tree: $free_count ungated registers behind [$free_buffer getName]"

# Register trees, one for each clock. The builder would balance the branches
# behind the gates by delay cells on the root side, which toggle in every
# cycle, so it builds the root to the gates' clock pins alone and the delay
# goes behind the gates below. The builder spaces the trunk's buffers itself:
# a distance of 100 to 400 um between them made the tree 6 to 12 levels
# deeper and 0.3 to 1 ns later.
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew \
  -buf_list $clock_buffers -root_buf $root_buffer -no_insertion_delay

# Leaf buffers drive at most a cluster of clock pins, and toggle in every
# cycle that their branch is open, so the largest ones are taken down to the
# leaf size before the branches are balanced
set leaf_master [[ord::get_db] findMaster $leaf_clock_buffer]
set leaves_resized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]
      && [lsearch -exact $clock_buffers [[$inst getMaster] getName]] > [lsearch -exact $clock_buffers $leaf_clock_buffer]} {
    $inst swapMaster $leaf_master
    incr leaves_resized
  }
}

# A leaf with a few clock pins needs no more than a buf_2
set small_leaves 0
if {$small_leaf_loads > 0} {
  set small_master [[ord::get_db] findMaster $small_leaf_buffer]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] ne $small_leaf_buffer} {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {[net_loads [$output getNet]] <= $small_leaf_loads} {
        $inst swapMaster $small_master
        incr small_leaves
      }
    }
  }
}
detailed_placement
puts "5_1_tree: $leaves_resized leaf buffers taken down to $leaf_clock_buffer"
puts "5_1_tree: $small_leaves leaves of $small_leaf_loads loads or fewer taken down to $small_leaf_buffer"
estimate_parasitics -placement
report_macro_hold 5_1_tree

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm X]
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Latest register arrival behind a clock net, slow corner
proc latest_behind {net} {
  global latest
  set name [$net getName]
  if {![info exists latest($name)]} {
    set latest($name) -1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [clock_output [$iterm getInst]]
      if {$output eq ""} {
        set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
      } else {
        set arrival [latest_behind [$output getNet]]
      }
      set latest($name) [expr {max($latest($name), $arrival)}]
    }
  }
  return $latest($name)
}

# A chain of delay cells in front of some loads of a net, placed at their
# centre. Cells are taken by their longest delay at the slow corner, so that
# the chain falls short rather than overshoots. A chain that drives several
# loads ends in a buffer, since the delay cells have weak outputs.
proc insert_delay {loads delay} {
  global delay_cells delay_driver delay_driver_delay
  set chain {}
  if {[llength $loads] > 1} {
    set chain [list $delay_driver]
    set delay [expr {$delay - $delay_driver_delay}]
  }
  foreach {cell cell_delay} $delay_cells {
    while {$delay >= $cell_delay} {
      lappend chain $cell
      set delay [expr {$delay - $cell_delay}]
    }
  }
  if {[llength $chain] < 1 + ([llength $loads] > 1)} {
    return 0
  }

  set x 0
  set y 0
  set pins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    lappend pins [iterm_pin $iterm]
  }
  set location [list [dbu [expr {$x / [llength $loads]}]] [dbu [expr {$y / [llength $loads]}]]]

  # The cell next to the loads goes in first, the others each in front of
  # the last
  set cell [insert_buffer -buffer_cell [lindex $chain 0] -load_pins $pins \
    -buffer_name clkdelay -net_name clkdelay -location $location]
  foreach master [lrange $chain 1 end] {
    set cell [insert_buffer -buffer_cell $master -load_pins [iterm_pin [$cell findITerm A]] \
      -buffer_name clkdelay -net_name clkdelay -location $location]
  }
  return [llength $chain]
}

# Loads of a net whose registers all come early by more than the shortest
# delay cell get one chain; the others are searched further down
proc delay_branches {net target} {
  global delay_cells
  set threshold [lindex $delay_cells end]
  set early {}
  set shortest 1e9
  set below {}
  set early_below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output eq ""} {
      set lack [expr {$target - [get_property [iterm_pin $iterm] arrival_max_rise]}]
    } else {
      set lack [expr {$target - [latest_behind [$output getNet]]}]
    }
    if {$lack >= $threshold} {
      lappend early $iterm
      set shortest [expr {min($shortest, $lack)}]
      if {$output ne ""} {
        lappend early_below [$output getNet]
      }
    } elseif {$output ne ""} {
      lappend below [$output getNet]
    }
  }

  # Where a shared chain is too short for its buffer, the early loads are
  # searched further down too
  set cells 0
  if {[llength $early]} {
    set cells [insert_delay $early $shortest]
    if {!$cells} {
      lappend below {*}$early_below
    }
  }
  foreach child $below {
    incr cells [delay_branches $child $target]
  }
  return $cells
}

# Gates whose registers come ahead of the others rather than being delayed
# to the latest of them
proc early_gate {inst} {
  global early_gate_leads
  foreach {pattern lead} $early_gate_leads {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc early_gate_clock_delay {inst} {
  global early_gate_clock_delays
  foreach {pattern delay} $early_gate_clock_delays {
    if {[string match $pattern [$inst getName]]} {
      return $delay
    }
  }
  return 0
}

proc early_gate_lead {inst} {
  global early_gate_leads
  foreach {pattern lead} $early_gate_leads {
    if {[string match $pattern [$inst getName]]} {
      return $lead
    }
  }
}

# Branches behind the gates on the root side, and the ungated registers'
set early_gates {}
set root_nets {}
set branches [list [[$free_buffer findITerm X] getNet]]
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend root_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $free_buffer || $inst in $macro_gates} {
      continue
    }
    set output [clock_output $inst]
    if {$output eq ""} {
      continue
    }
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      if {[early_gate $inst]} {
        lappend early_gates $inst
      } else {
        lappend branches [$output getNet]
      }
    } else {
      lappend queue [$output getNet]
    }
  }
}

puts "5_1_tree: [llength $branches] branches balanced, [llength $early_gates] early gates"
if {[llength $early_gates] != [llength $early_gate_leads] / 2} {
  error "cts: [llength $early_gates] early gates found for [expr {[llength $early_gate_leads] / 2}] patterns"
}

# Every branch comes up to the latest register, in rounds, since each chain
# loads the net in front of it
set delay_count 0
for {set round 1} {$round <= $delay_rounds} {incr round} {
  array unset latest
  if {$round == 1} {
    set target -1e9
    foreach net $branches {
      set target [expr {max($target, [latest_behind $net])}]
    }
  }
  set cells 0
  foreach net $branches {
    incr cells [delay_branches $net $target]
  }
  incr delay_count $cells
  if {!$cells} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "5_1_delay: %d delay cells behind the gates, registers at %.2f ns" $delay_count $target]

# Mean register arrival of clk, slow corner
set arrivals {}
proc collect_arrivals {net} {
  global arrivals early_gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output ne "" && [$iterm getInst] in $early_gates} {
      continue
    } elseif {$output ne ""} {
      collect_arrivals [$output getNet]
    } elseif {![[$iterm getInst] isBlock]} {
      lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
    }
  }
}
collect_arrivals [$block findNet clk]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Macro clocks ahead of the registers. A macro whose clock does not lead the
# registers' mean arrival by macro_clock_lead has its gate leave its net for
# the nearest root net of clk that arrives early enough and has room under the
# fanout limit. Hold into the SRAM inputs (A_DIN needs 1.05 ns at the slow
# corner) is then met without delay cells, and read data gains the same time.
# The SRAM inputs have over 5 ns of setup to spare.
set taps {}
foreach net $root_nets {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    lappend taps [list [$net getName] $arrival {*}[[$driver getInst] getLocation]]
  }
}

# SRAM clock pins behind a gate, on its output or behind its buffer
proc sram_clock_pins {gate} {
  set found {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [set output [clock_output [$iterm getInst]]] ne ""} {
      foreach load [[$output getNet] getITerms] {
        if {[[$load getInst] isBlock]} {
          lappend found $load
        }
      }
    }
  }
  return $found
}

# Moves a gate's clock pin to the nearest root net of clk that reaches it
# the given time earlier and has room under the fanout limit
proc move_gate_up {gate advance} {
  global taps block cluster_size
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set target [expr {[clock_arrival [get_pins [$gate getName]/CLK]] - $advance}]
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  foreach tap $taps {
    lassign $tap name arrival x y
    set net [$block findNet $name]
    if {$net eq "NULL" || $arrival > $target || [net_loads $net] >= $cluster_size} {
      continue
    }
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $arrival]
    }
  }
  if {$best eq ""} {
    error "cts: no root net of clk arrives by $target ns for [$gate getName]"
  }
  lassign $best net distance arrival
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "moved up: %s on %s, %.2f ns, %.0f um away" [$gate getName] [$net getName] $arrival [dbu $distance]]

  # A leaf buffer left without loads goes
  while {[net_loads $leaf] == 0} {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set leaf $upstream
  }
}

foreach gate $macro_gates {
  set macro_arrival 0
  set pins [sram_clock_pins $gate]
  if {[llength $pins] == 0} {
    error "cts: no SRAM clock pin behind [$gate getName]"
  }
  foreach iterm $pins {
    set macro_arrival [expr {max($macro_arrival, [get_property [iterm_pin $iterm] arrival_max_rise])}]
  }
  set advance [expr {$macro_clock_lead + $macro_clock_margin - ($mean_arrival - $macro_arrival)}]
  if {$advance <= 0} {
    puts [format "macro clock: %s leads by %.2f ns" [$gate getName] [expr {$mean_arrival - $macro_arrival}]]
    continue
  }
  move_gate_up $gate $advance
}

# Each SRAM clock's lead on the registers' mean arrival, once the repairs and
# the spares have moved the gates
proc report_macro_leads {stage} {
  global macro_gates mean_arrival macro_clock_lead
  foreach gate $macro_gates {
    set macro_arrival 0
    foreach iterm [sram_clock_pins $gate] {
      set macro_arrival [expr {max($macro_arrival, [get_property [iterm_pin $iterm] arrival_max_rise])}]
    }
    set lead [expr {$mean_arrival - $macro_arrival}]
    puts [format "%s: %s leads by %.2f ns" $stage [$gate getName] $lead]
    if {$lead < $macro_clock_lead} {
      error "cts: [$gate getName] leads the registers by [format %.2f $lead] ns, under $macro_clock_lead ns"
    }
  }
}

# The early gates' latest registers come to the others' mean arrival less
# their lead: these are the pass-through columns, which would otherwise be
# delayed to the latest arrival and need hold delay at their pins. A branch
# that is later than that moves up the root, an earlier one gets delay cells
# like the others. The path between the columns crosses the die through
# repeaters, so their different leads cost it no hold delay.
# Earliest register arrival behind a clock net, slow corner
proc earliest_behind {net} {
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output eq ""} {
      set earliest [expr {min($earliest, [get_property [iterm_pin $iterm] arrival_max_rise])}]
    } else {
      set earliest [expr {min($earliest, [earliest_behind [$output getNet]])}]
    }
  }
  return $earliest
}

array unset latest
foreach gate $early_gates {
  set early_target [expr {$mean_arrival - [early_gate_lead $gate]}]
  set net [[$gate findITerm GCLK] getNet]
  # The delay in front of the gate takes at most the time by which its
  # latest register is early, so that no register of the column comes late
  set gate_delay [early_gate_clock_delay $gate]
  if {$gate_delay > 0} {
    array unset latest
    set gate_delay [expr {min($gate_delay, $early_target - [latest_behind $net])}]
  }
  if {$gate_delay > 0} {
    set cells [insert_delay [list [$gate findITerm CLK]] $gate_delay]
    incr delay_count $cells
    estimate_parasitics -placement
    array unset latest
    puts [format "early gate: %s clock delayed by %d cells, at %.2f ns" [$gate getName] $cells \
      [get_property [iterm_pin [$gate findITerm CLK]] arrival_max_rise]]
  }
  set latest_arrival [latest_behind $net]
  puts [format "early gate: %s registers at %.2f ns, aimed at %.2f ns" [$gate getName] $latest_arrival $early_target]
  if {$latest_arrival > $early_target} {
    # Moving up would drop the delay in front of the gate, and its enable's time with it
    if {$gate_delay > 0} {
      error "cts: [$gate getName] has a delay in front and registers later than [format %.2f $early_target] ns"
    }
    move_gate_up $gate [expr {$latest_arrival - $early_target}]
    estimate_parasitics -placement
  }
  for {set round 1} {$round <= $delay_rounds} {incr round} {
    array unset latest
    set cells [delay_branches $net $early_target]
    incr delay_count $cells
    if {!$cells} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Registers on port paths must stay near the mean arrival
  array unset latest
  set earliest [earliest_behind $net]
  set latest_arrival [latest_behind $net]
  puts [format "early gate: %s registers at %.2f to %.2f ns" [$gate getName] $earliest $latest_arrival]
  if {$earliest < $mean_arrival - $early_gate_window || $latest_arrival > $mean_arrival + $early_gate_window} {
    error "cts: registers behind [$gate getName] lie outside $early_gate_window ns of the mean arrival"
  }
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $reports_dir/5_2_skew.rpt
report_clock_latency >> $reports_dir/5_2_skew.rpt
report_macro_hold 5_2_macro_clocks
report_stage 5_2_macro_clocks
report_checks -path_delay min -slack_max $hold_margin -group_path_count 5000 -format end \
  > $reports_dir/5_2_hold_endpoints.rpt

# Setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "5_3_hold: [expr {[llength [$block getInsts]] - $cells_before}] hold cells, functional mode"

# Shift mode. The test bypass takes the reset ports straight to every flop,
# within one core period, a path that the functional mode never sees.
read_shift_mode
estimate_parasitics -placement
report_stage 5_3_shift
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "5_3_hold: [expr {[llength [$block getInsts]] - $cells_before}] hold cells, shift mode"
report_stage 5_3_shift_repaired

# Functional mode again, for what the shift repair changed
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Spare cells where the registers and clock gates now stand, after the last
# repair here, which still moves the SRAM clock gates. The cells that they
# push aside are legalized, and the routing stage repairs both modes.
source $flow_dir/spares.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_macro_hold 5_cts
report_macro_leads 5_cts
report_stage 5_cts

write_db $results_dir/5_cts.odb
