# ==============================================================================
# pins.tcl  Pin sides and zones
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:*  -pin_names [port_names {in_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {out_*}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks enter at the middle gap of set B, the centre of the register load.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {u_bank_b([12])\W} [$inst getName] -> index]} {
    set bank_box($index) [$inst getBBox]
  }
}
set gap_west [expr {double([$bank_box(1) xMax]) / $dbu + 10}]
set gap_east [expr {double([$bank_box(2) xMin]) / $dbu - 10}]
set_io_pin_constraint -region bottom:$gap_west-$gap_east -pin_names [port_names {clk axi_clk}]

# ------------------------------------------------------------------------------
# Test, resets and AXI4-Lite
# ------------------------------------------------------------------------------

set_io_pin_constraint -region bottom:20-560 \
  -pin_names [port_names {rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region bottom:[expr {$width - 1300}]-[expr {$width - 40}] \
  -pin_names [port_names {s_axi_* irq}]
