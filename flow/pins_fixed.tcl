# ==============================================================================
# pins_fixed.tcl  Signal pins at their release 1.0 shapes
# ==============================================================================

# The chip is wired to the release 1.0 abstract, so every signal pin is drawn
# from the table of that layout, and fixed, so that the pin placer of the
# placement stage leaves it. Supply pins come from the power grid.
set table_file $::env(PIN_TABLE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set handle [open $table_file]
set shapes [dict create]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 9} {
    error "pins_fixed: cannot parse '$line' in $table_file"
  }
  lassign $fields name layer x1 y1 x2 y2 x y orient
  if {$name in {VDD VSS}} {
    continue
  }
  if {$orient ne "N"} {
    error "pins_fixed: pin $name has orientation $orient, expected N"
  }
  dict lappend shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
close $handle

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    error "pins_fixed: port $name is not in $table_file"
  }
  if {[llength [$bterm getBPins]] != 0} {
    error "pins_fixed: port $name already has a pin"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer_name xl yl xh yh
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins_fixed: pin $name on unknown layer $layer_name"
    }
    odb::dbBox_create $bpin $layer $xl $yl $xh $yh
  }
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}

if {[dict size $shapes] != 0} {
  error "pins_fixed: table pins without a port: [dict keys $shapes]"
}
puts "pins_fixed: $placed signal pins placed from [file tail $table_file]"
