# Scan: flops to scan flops, a first placement, chains stitched by location

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file scan]
source [settings_file place]

read_db $results_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its twin, keeping name and connections
set scan_en [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend flops $inst
}
global_connect
puts "scan: [llength $flops] flops swapped"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Cell behind a data pin, through buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set iterm [lindex $inputs 0]
    } else {
      return $inst
    }
  }
  return ""
}

set domain [dict create]
foreach inst $flops {
  dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its D from another clock or a constant.
# It stays just ahead of its own second stage, so that no chain ends on it
# and its output reaches no further flop.
set follower [dict create]
set led {}
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  if {$source eq ""} {
    continue
  }
  set source_name [$source getName]
  set first_stage 0
  if {[llength [signal_inputs $source]] == 0} {
    set first_stage 1
  } elseif {[dict exists $domain $source_name]
            && [dict get $domain $source_name] ne [dict get $domain [$inst getName]]} {
    set first_stage 1
  }
  if {!$first_stage} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach load [$q_net getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain [$next getName]]
        && [dict get $domain [$next getName]] eq [dict get $domain [$inst getName]]} {
      dict set follower [$inst getName] $next
      lappend led [$next getName]
      break
    }
  }
  if {![dict exists $follower [$inst getName]]} {
    dict set follower [$inst getName] ""
  }
}
puts "scan: [dict size $follower] synchronizer first stages"

# First placement, for the order of the chains
global_placement -density $place_density -random_seed $place_seed

# Units of one or two flops in order along a Hilbert curve over the die
proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

set die [$block getDieArea]
set cell_size [expr {max([$die dx], [$die dy]) / 1024.0}]
set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $led} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $name] && [dict get $follower $name] ne ""} {
    lappend members [dict get $follower $name]
  }
  set location [$inst getLocation]
  set key [hilbert_index [expr {int([lindex $location 0] / $cell_size)}] \
    [expr {int([lindex $location 1] / $cell_size)}] 10]
  dict lappend units [dict get $domain $name] [list $key $members]
}

foreach clock [lsort -unique $scan_chains] {
  if {![dict exists $units $clock]} {
    error "scan: no flops on $clock"
  }
  dict set units $clock [lsort -integer -index 0 [dict get $units $clock]]
}
foreach clock [dict keys $units] {
  if {$clock ni $scan_chains} {
    error "scan: flops on $clock belong to no chain"
  }
}

# Chains of one clock take equal shares of its units in curve order
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 1]]
  }
  return $count
}

set chains {}
foreach clock [lsort -unique $scan_chains] {
  set share [llength [lsearch -all $scan_chains $clock]]
  set remaining [dict get $units $clock]
  for {set part $share} {$part > 0} {incr part -1} {
    set target [expr {round([flop_count $remaining] / double($part))}]
    set chain {}
    while {[llength $remaining] > 0 && [flop_count $chain] < $target} {
      lappend chain [lindex $remaining 0]
      set remaining [lrange $remaining 1 end]
    }
    dict lappend chains $clock $chain
  }
}

# Stitching, each chain entered from its end nearer the scan ports
set port_x [expr {[$die xMin] + [$die dx] / 4}]
set port_y [$die yMin]
proc distance_to_ports {unit} {
  global port_x port_y
  set location [[lindex [lindex $unit 1] 0] getLocation]
  return [expr {abs([lindex $location 0] - $port_x) + abs([lindex $location 1] - $port_y)}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $q connect $net
  }
  return $net
}

proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        remove_if_unused $inst
      }
    }
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# The tie and buffers that held a scan output low
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne ""} {
        lappend sources [$driver getInst]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach source $sources {
    remove_if_unused $source
  }
}

set report [open $reports_dir/scan_chains.txt w]
set index 0
foreach clock $scan_chains {
  set chain [lindex [dict get $chains $clock] 0]
  dict set chains $clock [lrange [dict get $chains $clock] 1 end]
  if {[distance_to_ports [lindex $chain end]] < [distance_to_ports [lindex $chain 0]]} {
    set chain [lreverse $chain]
  }
  set last [lindex $chain end 1 0]
  if {[llength [lindex $chain end 1]] == 1 && [dict exists $follower [$last getName]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }
  set members {}
  foreach unit $chain {
    lappend members {*}[lindex $unit 1]
  }
  set net [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $net
  puts $report [format "chain %d %-8s %5d flops, from %s to %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $report
puts "scan: [llength $scan_chains] chains stitched"

write_db $results_dir/2_scan.odb
