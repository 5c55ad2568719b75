# ==============================================================================
# round1.tcl  First timing ECO round of stepping B
# ==============================================================================

source $::env(PROJECT_DIR)/eco/setup.tcl

remove_fillers
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Crossbar to butterfly, butterfly, twiddle and the rest
# ------------------------------------------------------------------------------

# These are adder and multiplier chains of fa_1 and maj3_1 cells that met
# 12.5 ns with little to spare. Sizing along the path is the cure.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}$::eco_setup_args
report_round "after sizing"

# ------------------------------------------------------------------------------
# Stream inputs into the input unit
# ------------------------------------------------------------------------------

# in_valid and in_sof cross 3.2 mm of repeaters to the input unit's control,
# and then two slow OR gates (or3, or4) that no size makes faster. The input
# unit's flops are clocked about 0.5 ns ahead of the mean arrival that the
# port budget counts from, and their own paths have slack. Their leaf clock
# inverters are made smaller, which delays those flops a little.
source $::env(PROJECT_DIR)/eco/clock_skew.tcl
delay_clock_drivers 1 0.10 0.15
report_round "after leaf resizing"

repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}$::eco_setup_args
report_round "after the second sizing pass"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The leaf changes keep 0.15 ns of hold at their registers. Hold repair runs
# only where the fast corner misses 0.05 ns, because the repair otherwise pads
# hundreds of ends that sign-off passes.
if {[worst_hold_slack] < 0.05} {
  repair_timing -hold -hold_margin 0.05
  report_round "after hold repair"
}

source $::env(PROJECT_DIR)/eco/finish.tcl
