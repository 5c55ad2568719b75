# ==============================================================================
# antennas.tcl  Antenna, slew and timing repair on the global routes
# ==============================================================================

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------------------

# Antenna repair puts repeaters on the longest nets, which include the stream
# inputs that cross the strip from the west edge, so slew, setup and hold are
# repaired once more on the new routes. Slew is repaired to 20% under the
# limits, because the sign-off extraction at maximum RC put two of these
# repeaters 2% over them.
estimate_parasitics -global_routing
global_route -start_incremental

# test_mode is held by case analysis in both modes, so the timer gives its
# 3.5 mm net to the reset synchronizers no slew and repair passes it by.
# Sign-off holds every net to the slew limit, so the case analysis is lifted
# for this repair alone.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]

repair_timing_helper
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
