# ==============================================================================
# pdn_check.tcl  Supply connectivity after the grid is drawn
# ==============================================================================

# Only macros and taps are placed at this stage, so each of their supply pins
# must already reach the grid. An open stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS
