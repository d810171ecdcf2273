# Placement settings of the lean configuration

source [file join [file dirname [file dirname [file normalize [info script]]]] place_settings.tcl]

set place_density 0.60
