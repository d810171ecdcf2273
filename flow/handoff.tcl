# Views of the routed block for chip integration, one step in each session:
# the abstract, a mode's constraints at one corner, a corner's timing model,
# and the timing that checks them

set step $::env(HANDOFF_STEP)
set output $::env(HANDOFF_OUTPUT)
set_thread_count $::env(NUM_CORES)

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set top [$block getName]

if {$step eq "abstract"} {
  # Signals leave on Metal1 to Metal5, the supply on TopMetal2 alone
  foreach bterm [$block getBTerms] {
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers TopMetal2
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          error "pin [$bterm getName] lies on $layer"
        }
      }
    }
  }

  # Wiring within 5 um of the outline stays as drawn, so that every pin can
  # be reached; the rest of each layer in use is closed. A whole-layer cover
  # would also cover the pins.
  write_abstract_lef -edge_detail 5 $output
  puts "handoff: abstract, [llength [$block getBTerms]] pins"
  exit
}

# Views of the corner, the cells' from the platform as sign-off reads them;
# the SRAMs have no view at -40 C, so the fast corner takes theirs at -55 C
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_views $corner].lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
}

# Port delays as the timer holds them: the arrival window at each input, and
# the required times at each output without the credit for clock buffers
# shared with a reference register, which a plain number can't carry
proc write_port_delays {path} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set channel [open $path w]
  puts $channel "port\tclock\tdelay\tedge\tns"
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    if {$name in $sources} continue
    if {[get_property $port direction] eq "input"} {
      with_output_to_variable text {report_arrival -digits 6 $port}
      foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock mark rise_min rise_max fall_min fall_max]} continue
        foreach {delay edge value} [list min rise $rise_min max rise $rise_max min fall $fall_min max fall $fall_max] {
          if {$value ne "---"} {
            puts $channel "$name\t$clock$mark\t$delay\t$edge\t$value"
          }
        }
      }
      continue
    }
    foreach delay {max min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay] {
          set required [expr {([$end data_required_time] - [$end check_crpr]) * 1e9}]
          puts $channel [format "%s\t%s\t%s\t%s\t%.6f" $name [get_full_name [get_property $end endpoint_clock]] $delay $edge $required]
        }
      }
    }
  }
  close $channel
}

# What the timing model should hold for each port, counted from the clock's
# edge at its own port and without uncertainty: setup and hold at the inputs,
# the late and early clock to output at the outputs. Each comes from the
# worst path of its kind, with the register or input at its far end and
# whether a maximum delay bounds it instead of the clock.
proc port_timing {port delays} {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set rows {}
  foreach delay $delays {
    set check [dict get {1max setup 1min hold 0max late 0min early} $input$delay]
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_[expr {$input ? "from" : "to"}] $port -path_delay $delay -group_path_count 1000] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || !([$end is_check] || [$end is_path_delay] || [$end is_output_delay])} continue
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        if {$input} {
          set data [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
          set capture [expr {[$end target_clk_delay] * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          set value [expr {$check eq "setup" ? $data + $margin - $capture : $capture + $margin - $data}]
          set rank $value
          set far [get_full_name [get_property $end endpoint]]
        } else {
          set value $arrival
          set rank [expr {$check eq "late" ? $arrival : -$arrival}]
          set far [get_full_name [get_property $end startpoint]]
        }
        set clock [get_full_name $clock]
        if {![dict exists $worst $clock] || $rank > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $rank $value $far [$end is_path_delay]]
        }
      }
      dict for {clock found} $worst {
        lassign $found rank value far bounded
        lappend rows [list $name $clock $check $edge $value $far $bounded]
      }
    }
  }
  return $rows
}

proc write_port_timing {path} {
  set channel [open $path w]
  puts $channel "port\tclock\tcheck\tedge\tns\tfar_end"
  set bounded {}
  foreach port [get_ports *] {
    foreach row [port_timing $port {max min}] {
      lassign $row name clock check edge value far bound
      if {$bound} {
        set check bound
        lappend bounded $port
      }
      puts $channel [format "%s\t%s\t%s\t%s\t%.6f\t%s" $name $clock $check $edge $value $far]
    }
  }

  # A view can't carry a maximum delay that ignores the clock latency, and
  # times those ports against the clock at their registers instead, so they
  # are timed that way too once their bound is lifted
  if {[llength $bounded]} {
    unset_path_exceptions -setup -from [lsort -unique $bounded]
    foreach port [lsort -unique $bounded] {
      foreach row [port_timing $port max] {
        lassign $row name clock check edge value far bound
        if {$bound} {
          error "$name keeps a maximum delay to $far"
        }
        puts $channel [format "%s\t%s\t%s\t%s\t%.6f\t%s" $name $clock $check $edge $value $far]
      }
    }
  }
  close $channel
}

# Constraints. Only the step that writes the hand-off's constraints reads the
# committed ones, with the port budgets counted from the built tree; every
# other step reads the written file, which must stand alone.
if {$step eq "constraints"} {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if {$step ne "constraints"} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "$::env(HANDOFF_SDC) defines $command"
    }
  }
}

# Sign-off's extraction of this layout, else the estimate from the global routes
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  set parasitics [file tail $::env(HANDOFF_SPEF)]
} else {
  source [file dirname [info script]]/wire_rc.tcl
  estimate_parasitics -global_routing
  set parasitics "the global-route estimate"
}

switch $step {
  constraints {
    set written [file rootname $::env(HANDOFF_PORTS)].sdc
    write_sdc $written
    set channel [open $written]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    # Each reference pin gives way to its clock arrival, as the timer counts
    # it: the late arrival under an input's -max and an output's -min, the
    # early one under an input's -min and an output's -max
    set arrivals {}
    set reference {}
    set resolved {}
    set pending {}
    foreach line $lines {
      lappend pending $line
      if {[string index $line end] eq "\\"} continue
      set statement [join $pending \n]
      set pending {}
      if {[string first -reference_pin $statement] < 0} {
        lappend resolved $statement
        continue
      }
      set statement [regsub -all {\\\n\s*} $statement " "]
      if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $statement -> kind value options pattern targets]
          || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "can't resolve: $statement"
      }
      set mark [expr {[string match "*-clock_fall*" $options] ? "v" : "^"}]
      if {![dict exists $arrivals $pattern $clock$mark]} {
        set pin [get_pins $pattern]
        if {[llength $pin] != 1} {
          error "reference $pattern matches [llength $pin] pins"
        }
        with_output_to_variable text {report_arrival -digits 6 $pin}
        set found {}
        foreach row [split $text \n] {
          if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $row -> name edge rise_early rise_late fall_early fall_late]
              && $name eq $clock && $edge eq $mark} {
            set found [expr {$mark eq "^" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
          }
        }
        if {[llength $found] != 2 || "---" in $found} {
          error "no arrival of $clock $mark at $pattern"
        }
        dict set arrivals $pattern $clock$mark $found
        set mean [mean_clock_arrival $clock]
        dict set reference $clock [list $pattern {*}$found $mean]
        puts [format "handoff: %s ports count from %s at %s, early %.4f ns, late %.4f ns, mean %.4f ns" \
          $clock $pattern $corner {*}$found $mean]
      }

      # A delay for both sides becomes one for each
      lassign [dict get $arrivals $pattern $clock$mark] early late
      foreach delay {min max} {
        if {[regexp {(^| )-(min|max)( |$)} $options -> - given]} {
          if {$given ne $delay} continue
          set side $options
        } else {
          set side "$options -$delay"
        }
        set shift [expr {($kind eq "input") == ($delay eq "max") ? $late : $early}]
        set number [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
        lappend resolved [format "set_%s_delay %.4f %s %s" $kind $number $side $targets]
      }
    }
    set channel [open $output w]
    puts $channel [join $resolved \n]
    close $channel
    file delete $written

    set channel [open $::env(HANDOFF_REFERENCE) w]
    puts $channel "clock\treference\tearly_ns\tlate_ns\tmean_ns"
    dict for {clock found} $reference {
      puts $channel [join [list $clock {*}$found] \t]
    }
    close $channel
    write_port_delays $::env(HANDOFF_PORTS)
    puts [format "handoff: %s at %s from %s, setup %.3f ns, hold %.3f ns with the reference registers" \
      [file tail $output] $corner $parasitics [sta::worst_slack -max] [sta::worst_slack -min]]
  }

  readback {
    write_port_delays $::env(HANDOFF_PORTS)
    puts [format "handoff: %s read back at %s, setup %.3f ns, hold %.3f ns" \
      [file tail $::env(HANDOFF_SDC)] $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  }

  model {
    # No port drivers. A driving cell would go into every arc from its port,
    # while the chip times its own drivers against the view's input tables.
    set check [file rootname $::env(HANDOFF_SDC)].written.sdc
    write_sdc $check
    set channel [open $check]
    set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
    close $channel
    file delete $check
    if {$drivers} {
      error "$drivers ports keep a driving cell in $::env(HANDOFF_SDC)"
    }
    puts [format "handoff: %s from %s, setup %.3f ns, hold %.3f ns" $corner $parasitics \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    write_timing_model -library_name ${top}_$corner -cell_name $top $output
  }

  flat {
    write_port_timing $output
    puts "handoff: flat port timing at $corner from $parasitics"
  }

  default {
    error "unknown step $step"
  }
}
