# ==============================================================================
# setup.tcl  Loads an ECO round's start database with both corners
# ==============================================================================

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
foreach {corner cells} [list slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                             fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib] {
  read_liberty -corner $corner $cells
  foreach sram $::env(SRAM_LIB_FILES) {
    read_liberty -corner $corner $sram
  }
}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
source $::env(ECO_TOOL_SETTINGS)

# Functional mode at stepping B's period, with the tree built. scan_en is held
# low as in the sign-off sessions.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the start database from the sign-off extraction
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_round {tag} {
  puts "\n=== $tag"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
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
}

proc worst_hold_slack {} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  return [get_property $path slack]
}

# Masters and places at the start, to tell which cells a round changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

report_round "start of round"
