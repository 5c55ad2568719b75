# ==============================================================================
# clock_skew.tcl  Useful skew by resizing clock drivers
# ==============================================================================

# Smaller cells of the same function, largest first
proc smaller_masters {master} {
  if {![regexp {^(sky130_fd_sc_hd__(?:clkinv|inv|clkbuf|buf))_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells "${family}_*"] {
    if {[regexp "^${family}_(\[0-9\]+)$" [get_name $lib_cell] -> other] && $other < $size && $other >= 2} {
      lappend sizes $other
    }
  }
  return [lmap other [lsort -integer -decreasing -unique $sizes] {set other "${family}_$other"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {__(clkinv|inv|clkbuf|buf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Registers below a tree cell, through buffers and inverters
proc registers_below {inst} {
  set registers {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    foreach iterm [[output_net $cell] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_tree_cell $sink]} {
        lappend pending $sink
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$sink getName]
      }
    }
  }
  return $registers
}

proc register_slacks {registers net} {
  set capture 1e9
  set launch 1e9
  set hold 1e9
  set pin_slew 0
  foreach register $registers {
    foreach pin [get_pins -quiet "$register/D"] {
      set capture [expr {min($capture, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach pin [get_pins -quiet "$register/Q"] {
      set launch [expr {min($launch, [get_property $pin slack_max])}]
    }
    foreach pin [get_pins -quiet "$register/CLK"] {
      set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
    }
  }
  set net_slew 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set net_slew [expr {max($net_slew, [get_property $pin slew_max])}]
    }
  }
  return [list $capture $launch $hold $pin_slew $net_slew]
}

# The tree cells that clock a failing register, up to levels steps above it,
# are taken one size down at a time while the worst capture slack of the
# registers below rises, their launch slack stays above launch_margin, their
# hold slack above hold_margin, and the slew at the slow corner stays under
# 0.20 ns at their clock pins and under 0.40 ns on the cell's own net. The
# first keeps clock pins near 0.12 ns at the typical corner, against a limit
# of 0.15 ns there; the second stays inside the design's 0.5 ns. Cells nearest
# the registers are tried first.
proc delay_clock_drivers {levels launch_margin hold_margin} {
  global block
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0] {
    set inst [$block findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    for {set level 0} {$level < $levels && $driver ne "NULL" && [is_tree_cell $driver]} {incr level} {
      if {![dict exists $drivers [$driver getName]] || [dict get $drivers [$driver getName]] > $level} {
        dict set drivers [$driver getName] $level
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      set driver [expr {$input eq "" ? "NULL" : [driver_of $input]}]
    }
  }

  set resized 0
  foreach {name level} [lsort -stride 2 -index 1 -integer $drivers] {
    set inst [$block findInst $name]
    set net [output_net $inst]
    set registers [registers_below $inst]
    lassign [register_slacks $registers $net] capture launch hold pin_slew net_slew
    set start_master [[$inst getMaster] getName]
    foreach master [smaller_masters $start_master] {
      set previous [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $master]
      set slacks [register_slacks $registers $net]
      lassign $slacks new_capture new_launch new_hold new_pin_slew new_net_slew
      if {$new_capture <= $capture || $new_launch < $launch_margin || $new_hold < $hold_margin
          || $new_pin_slew > 0.20 || $new_net_slew > 0.40} {
        $inst swapMaster $previous
        break
      }
      lassign $slacks capture launch hold pin_slew net_slew
    }
    if {[[$inst getMaster] getName] ne $start_master} {
      incr resized
      puts [format "clock driver %s (level %d, %d registers): %s to %s, capture %.3f launch %.3f hold %.3f slew %.3f/%.3f" \
              $name $level [llength $registers] $start_master [[$inst getMaster] getName] $capture $launch $hold $pin_slew $net_slew]
    }
  }
  puts "clock drivers resized: $resized of [dict size $drivers]"
}
