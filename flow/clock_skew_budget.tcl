# ==============================================================================
# clock_skew_budget.tcl  Slack between clk and axi_clk at one corner
# ==============================================================================

foreach name {ODB_FILE SPEF_FILE SDC_FILE LIB_FILES CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_skew_budget: $name is not set"
  }
}
foreach file [concat $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(LIB_FILES)] {
  if {![file readable $file]} {
    error "clock_skew_budget: cannot read $file"
  }
}
set corner $::env(CORNER)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the SDC is read, and the
# timer then keeps each net's reduced model from before set_load. The SPEF is
# read again so that the output loads reach the timing.
read_spef $::env(SPEF_FILE)

set core_period [get_property [get_clocks clk] period]
set axi_period  [get_property [get_clocks axi_clk] period]
if {[info exists ::env(CORE_PERIOD)] && abs($core_period - $::env(CORE_PERIOD)) > 1e-6} {
  error "clock_skew_budget: clk is timed at $core_period ns, CORE_PERIOD is $::env(CORE_PERIOD)"
}
puts [format "clock_skew_budget %s period clk %.3f axi_clk %.3f" $corner $core_period $axi_period]

# ------------------------------------------------------------------------------
# Whole design, against the sign-off figures
# ------------------------------------------------------------------------------

proc read_slack {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_skew_budget: $what has no slack that can be read ($value)"
  }
  return $value
}

set worst_setup [read_slack [sta::worst_slack -max] "setup over all paths"]
set worst_hold  [read_slack [sta::worst_slack -min] "hold over all paths"]
puts [format "clock_skew_budget %s all setup %.4f" $corner $worst_setup]
puts [format "clock_skew_budget %s all hold  %.4f" $corner $worst_hold]

# ------------------------------------------------------------------------------
# Paths between the clocks
# ------------------------------------------------------------------------------

proc print_path {corner direction check path} {
  set slack [read_slack [get_property $path slack] "$check of $direction"]
  puts [format "clock_skew_budget %s %s %-5s %.4f  %s -> %s (%s)" $corner $direction $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [$path check_role]]
  return $slack
}

# Prints the worst path of one direction and side, with its report, and
# returns its slack. The worst path that neither starts at a scan port nor
# ends at a scan pin is printed as well, as functional, because those paths
# are idle in func mode while sign-off still times them.
proc worst_between {corner from to side} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {[llength $paths] == 0} {
    error "clock_skew_budget: no $check path from $from to $to"
  }

  set worst [print_path $corner $from->$to $check [lindex $paths 0]]
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -format full_clock_expanded -fields {slew cap} -digits 4

  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {![regexp {^scan_} $start] && ![regexp {/(SCD|SCE)$} $end]} {
      print_path $corner functional:$from->$to $check $path
      return $worst
    }
  }
  error "clock_skew_budget: no functional $check path from $from to $to among the worst [llength $paths]"
}

set core_to_axi_setup [worst_between $corner clk axi_clk max]
set core_to_axi_hold  [worst_between $corner clk axi_clk min]
set axi_to_core_setup [worst_between $corner axi_clk clk max]
set axi_to_core_hold  [worst_between $corner axi_clk clk min]

# ------------------------------------------------------------------------------
# Tolerated skew of axi_clk against clk
# ------------------------------------------------------------------------------

# An axi_clk pin that arrives late moves every capture of clk->axi_clk paths
# and every launch of axi_clk->clk paths by the same amount, with no common
# clock path to give back, so the shrinking slacks bound it one for one.
set late  [expr {min($core_to_axi_hold, $axi_to_core_setup)}]
set early [expr {min($core_to_axi_setup, $axi_to_core_hold)}]
puts [format "clock_skew_budget %s tolerated late %.4f early %.4f" $corner $late $early]
