# ==============================================================================
# eq_netlist.tcl  Placed netlist for the equivalence check
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The scan outputs are not part of the RTL's function.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# Taps, fill and decap cells have supply pins only.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend supply_only [$master getName]
    }
  }
}

write_verilog -remove_cells $supply_only $::env(NETLIST_FILE)
