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

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_FILE)
