# Synthesis of the refiner at the slow corner, run by gatesyn from the project's root
set top mvr
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out/reports

# Libraries: standard cells first, since they set the units. The cells'
# views are the platform's, which sign-off times with.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wires from the process, in place of the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach master $::env(SYNTH_MACROS) {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef -library $platform/lef/$master.lef
    } else {
        read_lef -library $kit/sg13g2_sram/lef/$master.lef
    }
}

# Cells barred by the platform, and the pads
set config [open $platform/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
set barred {sg13g2_IOPad*}
foreach line [split $text \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?\??=(.*)$} $line -> cells]} {
        lappend barred {*}$cells
    }
}
set_dont_use -quiet $barred

# Registers pair with the RTL's by name and keep their polarity
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LANES and LEAN follow the RTL unless the build names them
set parameters {}
if {$::env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
if {$::env(SYNTH_LEAN) ne ""} {
    lappend parameters -parameter LEAN=$::env(SYNTH_LEAN)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_wns -digits 3 > $out/reports/timing.txt
report_tns -digits 3 >> $out/reports/timing.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
