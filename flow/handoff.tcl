# Views of the routed block for chip integration: its abstract, or one
# corner's timing model

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(NUM_CORES)

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set top [$block getName]

if {$view eq "abstract"} {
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
  write_abstract_lef -edge_detail 5 $results_dir/$top.lef
  puts "handoff: abstract, [llength [$block getBTerms]] pins"
  exit
}

# Kit views of the corner; the SRAMs have no view at -40 C, so the fast
# corner takes theirs at -55 C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_views $view].lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $view].lib
}

# Constraints with the built tree and without port drivers. A driving cell
# would go into every arc from its port, while the chip times its own
# drivers against the view's input tables.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set written_sdc $reports_dir/${top}_$view.sdc
write_sdc $written_sdc
set channel [open $written_sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
if {$drivers} {
  error "$drivers ports keep a driving cell in $written_sdc"
}

# Sign-off's extraction of this layout, else the estimate from the global routes
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  set parasitics [file tail $::env(HANDOFF_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "the global-route estimate"
}
puts [format "handoff: %s from %s, setup %.3f ns, hold %.3f ns" $view $parasitics \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name ${top}_$view -cell_name $top $results_dir/${top}_$view.lib
