# ==============================================================================
# round2.tcl  Second timing ECO round of stepping B
# ==============================================================================

source $::env(PROJECT_DIR)/eco/setup.tcl

remove_fillers
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Stream inputs into the input unit
# ------------------------------------------------------------------------------

# Round 1 left the input unit's leaf inverters at the smallest size that keeps
# the clock-pin slew, and the crossbar to butterfly paths short by up to
# 0.035 ns at sign-off. The tree cells one and two levels above the leaves of
# the failing registers are now taken down a size where the registers below
# have launch slack to give. Their own nets may then slew up to 0.40 ns, since
# only register clock pins carry the tighter limit.
source $::env(PROJECT_DIR)/eco/clock_skew.tcl
delay_clock_drivers 3 0.10 0.15
report_round "after clock driver resizing"

# ------------------------------------------------------------------------------
# Crossbar to butterfly and the rest
# ------------------------------------------------------------------------------

# Sizing along the paths that are still late after the clock changes

repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}$::eco_setup_args
report_round "after sizing"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

if {[worst_hold_slack] < 0.05} {
  repair_timing -hold -hold_margin 0.05
  report_round "after hold repair"
}

source $::env(PROJECT_DIR)/eco/finish.tcl
