# Wire values for estimates, cut resistance for extraction

# Estimates take the platform's RC settings, which also write a tenth of the
# technology LEF's cut resistance into the database. Extraction reads the
# cuts from the database, so a routed design gets the LEF's ohms there, as
# sign-off's extraction has them, before it is extracted; the estimates up to
# global routing keep the platform's fitted set.
source $::env(PLATFORM_DIR)/setRC.tcl

set lef_cut_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}

proc use_lef_cut_resistance {} {
  global lef_cut_resistance
  foreach {layer ohms} $lef_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
