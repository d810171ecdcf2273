# Wire values for estimates, cut resistance for extraction

# The estimates take the platform's values. Its setRC.tcl also writes its cut
# resistance, a tenth of the technology LEF's, into the database, where
# extraction reads it, so the LEF's ohms are put back there, as sign-off's
# extraction has them. The estimates keep their own copy of the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
