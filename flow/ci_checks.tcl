# ==============================================================================
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ==============================================================================

set failures {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each query of the SDC is repeated pattern by pattern, because the timer
# warns about an unmatched pattern but still returns the others.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        return [uplevel 1 [list ::original_COMMAND {*}$args]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags} {
      foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::original_COMMAND {*}$flags -quiet $pattern]]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [uplevel 1 [list ::original_COMMAND {*}$args]]
  }]
}

read_sdc $::env(SDC_FILE)

foreach query $::unmatched {
  lappend failures "SDC query matches nothing: $query"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

if {![check_setup -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints (listed above)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    lappend failures "supply net $net has no block pin"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass ([llength $macros] macros)"
