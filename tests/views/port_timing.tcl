# ==============================================================================
# port_timing.tcl  Worst slack at each port of a flat or top design
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

# Analysis settings of sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_sdc $::env(SDC_FILE)
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
}

set side $::env(SIDE)
set out [open $::env(OUT_FILE) w]

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# A port's slack is that of the worst path through it, which starts at an
# input and ends at an output. At the top it is read at the block's pin, since
# a top port also lies on the paths of clocks and constants. Unread inputs,
# constant outputs and ports without a constrained path (clocks, pins held by
# case analysis) are left out.
set ports 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  if {$direction eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  if {![llength $reached]} {
    continue
  }
  if {$::env(BLOCK_INSTANCE) ne ""} {
    set object [get_pins $::env(BLOCK_INSTANCE)/$name]
  } else {
    set object $port
  }
  set slack [get_property $object slack_$side]
  if {[string is double -strict $slack] && $slack < 1e29} {
    puts $out [format "slack\t%s\t%s\t%.6f" $name $direction $slack]
    incr ports
  }
}
puts "$ports ports with a $side path"

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------

# The port budgets count from the clock arrival at a reference pin inside the
# block. Its early and late arrivals let the top, where the pin is hidden,
# take the same budgets.
set channel [open $::env(SDC_FILE) r]
set text [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set vertex [lindex [[get_pins $name] vertices] 0]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  puts $out [format "reference\t%s\t%.6f\t%.6f" $name [expr {$early * 1e9}] [expr {$late * 1e9}]]
}

puts $out "end"
close $out
