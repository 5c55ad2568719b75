# ==============================================================================
# place_timing.tcl  Slow-corner setup timing of a placed database
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
