# ==============================================================================
# macros.tcl  Bank field and map RAM placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Zones (um from the west core edge)
# ------------------------------------------------------------------------------

set bank_field_x  590.0
set bank_gap      100.0
set map_ram_x     3860.0
set map_ram_lift  32.64

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set banks {}
set map_ram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank_([ab])([0-3])\W} $name -> set_name index]} {
    dict set banks $set_name$index $inst
  } elseif {[string match "*u_map_ram*" $name]} {
    set map_ram $inst
  } else {
    utl::error FLW 501 "macro $name belongs to no zone"
  }
}
if {[dict size $banks] != 8 || $map_ram eq ""} {
  utl::error FLW 502 "expected eight banks and the map RAM, found [dict keys $banks] and '$map_ram'"
}

proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# ------------------------------------------------------------------------------
# Bank field
# ------------------------------------------------------------------------------

# Set A is mirrored so that its read port faces the central channel. Both sets
# sit flush with the core edge, because rows under 14 um beside a macro get no
# well tap. Their write ports are wired in the margin outside the core.
foreach index {0 1 2 3} {
  set inst_a [dict get $banks a$index]
  set inst_b [dict get $banks b$index]
  set width  [expr {double([[$inst_a getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst_a getMaster] getHeight]) / $dbu}]
  set x      [snap [expr {$core_lx + $bank_field_x + $index * ($width + $bank_gap)}]]

  place_macro -macro_name [$inst_a getName] -location [list $x [snap [expr {$core_uy - $height}]]] \
    -orientation MX -exact
  place_macro -macro_name [$inst_b getName] -location [list $x $core_ly] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Map RAM
# ------------------------------------------------------------------------------

# Port 0 of the map RAM faces south and also reads. The rows left under it take
# the capture flops of that read data, which must sit at the pins.
place_macro -macro_name [$map_ram getName] \
  -location [list [snap [expr {$core_lx + $map_ram_x}]] [snap [expr {$core_ly + $map_ram_lift}]]] \
  -orientation R0 -exact

foreach inst [concat [dict values $banks] $map_ram] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channels between banks
# ------------------------------------------------------------------------------

# Soft blockages keep the placer out of the port-0 pin fields on the banks' west
# edges. Repair buffers may still be legalized there.
foreach set_name {a b} {
  foreach index {0 1 2} {
    set west [[dict get $banks $set_name$index] getBBox]
    set east [[dict get $banks $set_name[expr {$index + 1}]] getBBox]
    set gap  [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $gap setSoft
  }
}
