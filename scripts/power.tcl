# Power at the typical corner from one run's pin activity, for power_runs.py

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

# Typical corner and physical views
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Netlist, or the placed or routed design
set layout $::env(POWER_LAYOUT)
if {$layout eq ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design mvr
} elseif {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(POWER_SDC)

# Parasitics: extracted, else estimated from placement, else pin loads alone
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$layout ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Activity of every pin in the run's window
read_saif -scope mvr $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6

# Pass-through bus: its registers and clock gates
set bus_cells [get_cells -quiet u_pass_through.*]
puts "POWER BUS INSTANCES [llength $bus_cells]"
report_power -instances $bus_cells -digits 8
