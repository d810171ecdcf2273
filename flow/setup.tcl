# Kit views and run settings shared by every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# The configuration's SRAM masters, and its settings: a configuration other
# than the full one keeps its own files in a folder of its name, which stand
# in for the full configuration's files of the same name
if {![info exists ::env(SRAM_MASTERS)] || [llength $::env(SRAM_MASTERS)] == 0} {
  error "setup: SRAM_MASTERS names no SRAM masters"
}
set sram_masters $::env(SRAM_MASTERS)
set layout_config [expr {[info exists ::env(LAYOUT_CONFIG)] ? $::env(LAYOUT_CONFIG) : "full"}]

proc settings_file {stage} {
  global layout_config
  set own $::flow_dir/$layout_config/${stage}_settings.tcl
  if {$layout_config ne "full" && [file exists $own]} {
    return $own
  }
  return $::flow_dir/${stage}_settings.tcl
}

set_thread_count $::env(NUM_CORES)

# Physical views as sign-off reads them: the platform's technology, cells and
# SRAMs where it has them, the kit's otherwise
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Timing views: the slow corner alone, unless a stage lists more corners
# before it sources this file
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists timing_corners]} {
  set timing_corners slow
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
# Standard cells from the platform, as sign-off times them. The kit's own
# views are a later revision, which reads the slowest paths about 0.2 ns
# worse at the slow corner.
foreach corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $platform_dir/lib/[dict get $cell_views $corner].lib
  foreach master $sram_masters {
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
  }
}

# Instances of one unit, by master and name pattern
proc find_insts {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Extracted wires, one file a corner with the capacitance scaled as sign-off
# scales it. The timer sees an extraction only through read_spef, and the
# port delays follow the clock tree, so the constraints are read again after.
proc read_extracted_parasitics {sdc_file} {
  global extraction extraction_scales results_dir timing_corners
  use_lef_cut_resistance
  extract_parasitics {*}$extraction
  write_spef $results_dir/extracted.spef
  set file [open $results_dir/extracted.spef]
  set text [read $file]
  close $file
  foreach corner $timing_corners {
    set scale [dict get $extraction_scales $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "read_extracted_parasitics: no line *C_UNIT 1 PF in $results_dir/extracted.spef"
    }
    set file [open $results_dir/extracted_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $results_dir/extracted_$corner.spef
  }
  read_sdc $sdc_file
}

# Constraints of the shift mode. read_sdc adds to the constraints in force,
# and the functional mode holds scan_en at 0, which the shift mode leaves
# free: that constant is lifted first, or the enable stays untimed.
proc read_shift_mode {} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
}

# A step that only the team's router has stands in its hook folder, named
# by FLOW_HOOKS; a stage that needs a missing hook stops
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "flow_hook: FLOW_HOOKS is not set, so $name has no hook"
  }
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {![file exists $path]} {
    error "flow_hook: no hook $path"
  }
  return [uplevel #0 [list source $path]]
}
