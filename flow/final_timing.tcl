# ==============================================================================
# final_timing.tcl  Slow-corner setup of the routed design, by unit
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Sign-off mode of the functional SDC, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 3
report_tns -digits 3

# Violating endpoints, counted by the units at both ends
set paths [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0]
puts "violating endpoints: [llength $paths]"
set counts [dict create]
foreach path $paths {
  regsub {\..*} [get_full_name [get_property $path startpoint]] {} from
  regsub {\..*} [get_full_name [get_property $path endpoint]] {} to
  dict incr counts "$from -> $to"
}
foreach {units count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $units]
}

report_checks -path_delay max -group_path_count 5 -format end
