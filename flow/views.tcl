# ==============================================================================
# views.tcl  Hand-off abstract and netlists of a routed database
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

foreach name $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock port $name is not a port of [$block getName]"
  }
  $bterm setSigType CLOCK
}

set raw_lef $::env(LEF_FILE).raw
write_abstract_lef -bloat_occupied_layers $raw_lef

# The supply pins lie on the top layer that the block uses. Every routing
# layer below it is blocked over the whole die, and the top layer is left
# free apart from the pins, so that the chip can route across the block there.
set pin_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "supply pin $net is missing"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {[dict size $pin_layers] != 1} {
  error "the supply pins lie on [dict keys $pin_layers], not on one layer"
}
set supply_layer [$tech findLayer [dict keys $pin_layers]]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]} {
    append obstruction "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
  }
}
append obstruction "  END\n"

set channel [open $raw_lef r]
set text [read $channel]
close $channel

set start [string first "\n  OBS\n" $text]
set stop  [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  error "no obstruction section in $raw_lef"
}
set text [string replace $text [expr {$start + 1}] [expr {$stop + 6}] $obstruction]

set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel $text
close $channel
file delete $raw_lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fill and decap cells have supply pins only, and antenna diodes have no
# timing arc. They stay in the netlist with supplies and leave the other.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}

set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts [format "physical-only cell %-36s %7d" $name $count]
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(PG_NETLIST_FILE)
