# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count  8
set lockup_cell  sky130_fd_sc_hd__dlxtn_1
set gate_cell    sky130_fd_sc_hd__and2_1
set column_count [expr {$chain_count * 4}]

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to a
# port. The result is the port name, prefixed with ~ for a falling edge.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dl?clkp_} $master]} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {!$inverted}]
      set next [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate} $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [expr {$inverted ? "~" : ""}][$net getName]
}

# The first stage of a synchronizer drives exactly one flop data pin and
# nothing else. A chain must not end there, nor pass to a lockup latch.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set sinks [lsearch -all -inline -not [$net getITerms] [$inst findITerm Q]]
  if {[llength $sinks] != 1} {
    return 0
  }
  set sink [lindex $sinks 0]
  return [expr {[[$sink getMTerm] getName] eq "D" && [[$sink getInst] findITerm SCD] ne "NULL"}]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 521 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that held an output port low.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set drivers [$net getITerms]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dead_driver $other
    }
  }
}

# ------------------------------------------------------------------------------
# Collect the scan flops
# ------------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_lx    [$core xMin]
set core_width [expr {[$core xMax] - $core_lx}]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set root   [clock_root [[$inst findITerm CLK] getNet]]
  set x      [lindex [$inst getLocation] 0]
  set y      [lindex [$inst getLocation] 1]
  set column [expr {min($column_count - 1, ($x - $core_lx) * $column_count / $core_width)}]
  # Serpentine order: up the even columns, down the odd ones.
  set key    [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $inst $root $column $key]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 522 "only $flop_count scan flops"
}
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]

# ------------------------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------------------------

set lockup_master [$db findMaster $lockup_cell]
set gate_master   [$db findMaster $gate_cell]
set test_mode     [port_net test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s" chain flops lockups]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set part  [lrange $flops $first $last]

  # Falling-edge flops come first, then one run per clock, so that a chain
  # changes clock as seldom as possible.
  set roots [lsort -unique [lmap flop $part {lindex $flop 1}]]
  set roots [concat [lsearch -all -inline $roots ~*] [lsearch -all -inline -not $roots ~*]]
  # A run ends at a lockup latch or at the output gate, whose inputs are no
  # scan pin, so no run may end on the first stage of a synchronizer.
  set members {}
  foreach root $roots {
    set run [lmap flop $part {expr {[lindex $flop 1] eq $root ? $flop : [continue]}}]
    set end [expr {[llength $run] - 1}]
    if {[feeds_one_flop [lindex $run $end 0]]} {
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $run $index]
        if {![feeds_one_flop [lindex $candidate 0]]} {
          set run [lreplace $run $index $index]
          lappend run $candidate
          break
        }
      }
    }
    lappend members {*}$run
  }

  # Stitch, with a lockup latch wherever the chain passes to another clock.
  set net     [port_net "scan_in\[$chain\]"]
  set root    ""
  set lockups 0
  foreach flop $members {
    set inst [lindex $flop 0]
    if {$root ne "" && [lindex $flop 1] ne $root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net      [output_net $inst]
    set root     [lindex $flop 1]
    set previous $inst
  }

  # The chain's last flop reaches scan_out through an AND gate with test_mode,
  # so that the output is low, not unknown, in functional operation. Both
  # modes hold test_mode constant, so the gate adds no path from a port.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
  [$gate findITerm X] connect $net

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  $scan_out connect $net

  puts $report [format "%-6d %8d %8d" $chain [llength $members] $lockups]
  foreach flop $members {
    puts $report "  [[lindex $flop 0] getName] [lindex $flop 1]"
  }
  utl::info FLW 523 "scan chain $chain: [llength $members] flops, $lockups lockup latches"
}
close $report

# The lockup latches and gates arrive after the grid, so their supply pins are joined here.
global_connect
