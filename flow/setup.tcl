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

# Slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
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
