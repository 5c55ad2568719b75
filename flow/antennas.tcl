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

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every output port that is not tied must be driven by a buffer, which the
# port buffering of placement gives. The timing repairs after it may take
# that buffer out, as they did at one scan output, so an output found driven
# by logic gets a new buffer at the core edge next to its pin.
set block       [ord::get_db_block]
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set core        [$block getCoreArea]
set port_count  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  if {[regexp {__((clk)?(buf|inv|bufinv|bufbuf)|conb)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - 10000)}]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_buffer_${port_count}_in"]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  utl::info FLW 541 "port [$bterm getName]: buffer port_buffer_$port_count after [[$driver getInst] getName]"
  incr port_count
}
global_connect

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
