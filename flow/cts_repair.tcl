# ==============================================================================
# cts_repair.tcl  Clock balance and timing repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# AXI clock delay line
# ------------------------------------------------------------------------------

# axi_clk drives 436 registers of the register file and reaches them about
# 1.5 ns before clk reaches its 9,559, which would cost that much on one check
# of every path between the two clocks. A line of clock buffers at the axi_clk
# pin delays the whole AXI tree until the slow-corner means are within half a
# stage. The count is capped in case the means stop converging.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set pin_box    [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set line_x     [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set line_y     [expr {double([[$block getCoreArea] yMin]) / $dbu + 2.0}]

set gap   [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set stage 0.0
set cells {}
while {$gap > $stage / 2 && [llength $cells] < 20} {
  set root [[[$block findBTerm axi_clk] getNet] getName]
  lappend cells [insert_buffer -net $root -buffer_cell $delay_cell \
    -location [list $line_x [expr {$line_y + $row_height * [llength $cells]}]] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  set next  [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set stage [expr {$gap - $next}]
  set gap   $next
}
if {[llength $cells] > 0} {
  set_dont_touch $cells
}
utl::info FLW 531 "axi_clk delay line of [llength $cells] cells, clk leads by [format %.3f $gap] ns"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  utl::info FLW 532 [format "%s corner: mean arrival clk %.3f ns, axi_clk %.3f ns" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
report_clock_latency -digits 3
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
