# Kit views and run settings shared by every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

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
foreach corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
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

# Constraints of the shift mode. read_sdc adds to the constraints in force,
# and the functional mode holds scan_en at 0, which the shift mode leaves
# free: that constant is lifted first, or the enable stays untimed.
proc read_shift_mode {} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
}
