# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ==============================================================================

set utilization_target    45.0
set utilization_tolerance 2.0
set aspect_target         3.5
set chain_count           8
set chain_spread          0.10

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set settings [dict create]
set config [open $::env(CONFIG_FILE)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A spare flop stays off the chains while its clock, data, scan data and scan
# enable are all on the low output of a tie cell.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "LO" &&
        [string match "*__conb_1" [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_untied_pins {inst} {
  set untied {}
  foreach pin {CLK D SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![tied_low $iterm]} {
      set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
      lappend untied "$pin on $net"
    }
  }
  return $untied
}

# FAULT=lockup takes the first lockup latch (by name) out of its chain, and
# FAULT=spare_clock puts the first tied spare flop's clock on a real clock net
# while it stays off the chains. Both are bad inputs that the check must fail
# on.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault ni {"" lockup spare_clock}} {
  puts "floorplan check: unknown fault $fault"
  exit 2
}
if {$fault eq "lockup"} {
  set latch ""
  foreach inst [$block getInsts] {
    if {[string match "scan_lockup_*" [$inst getName]] &&
        ($latch eq "" || [$inst getName] < [$latch getName])} {
      set latch $inst
    }
  }
  if {$latch eq ""} {
    puts "floorplan check: no lockup latch to take out"
    exit 2
  }
  set latch_name [$latch getName]
  set d_net [[$latch findITerm D] getNet]
  set q_net [[$latch findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $d_net
    }
  }
  odb::dbInst_destroy $latch
  puts "floorplan check: fault inserted, $latch_name taken out of its chain"
}

if {$fault eq "spare_clock"} {
  set spare ""
  set clocked ""
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[string match "spare_*" $name]} {
      if {[llength [spare_untied_pins $inst]] == 0 && ($spare eq "" || $name < [$spare getName])} {
        set spare $inst
      }
    } elseif {$clocked eq "" || $name < [$clocked getName]} {
      set clocked $inst
    }
  }
  if {$spare eq "" || $clocked eq ""} {
    puts "floorplan check: no tied spare flop to put on a clock net"
    exit 2
  }
  set clock_net [[$clocked findITerm CLK] getNet]
  [$spare findITerm CLK] disconnect
  [$spare findITerm CLK] connect $clock_net
  puts "floorplan check: fault inserted, [$spare getName]/CLK moved to [$clock_net getName]"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail "outline aspect [format %.3f $aspect], target $aspect_target"
}
set die_setting [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
if {$die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die differs from DIE_AREA in the flow settings"
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "utilization [format %.1f $utilization]%, target $utilization_target +/- $utilization_tolerance"
}

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set expected_orient {a MX b R0 map R0}
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[regexp {u_bank_([ab])[0-3]\W} $name -> set_name]} {
    set kind $set_name
  } elseif {[string match "*u_map_ram*" $name]} {
    set kind map
  } else {
    fail "macro $name has no zone"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected_orient $kind]} {
    fail "macro $name is [$inst getOrient], expected [dict get $expected_orient $kind]"
  }
  if {$kind eq "a" && [$box yMax] != [$core yMax]} {
    fail "macro $name is not flush with the north core edge"
  }
  if {$kind eq "b" && [$box yMin] != [$core yMin]} {
    fail "macro $name is not flush with the south core edge"
  }
  lappend keep_outs [list $name \
    [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}

# Cells are binned by column, so that each keep-out is tested against the
# cells near it alone.
set bin_width [expr {100 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin_width}] $inst
}
foreach keep_out $keep_outs {
  lassign $keep_out name x1 y1 x2 y2
  set intruders 0
  for {set bin [expr {$x1 / $bin_width - 1}]} {$bin <= $x2 / $bin_width} {incr bin} {
    if {![dict exists $bins $bin]} {
      continue
    }
    foreach inst [dict get $bins $bin] {
      set box [$inst getBBox]
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the $halo um keep-out of $name"
  }
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set layer_order {met1 met2 met3 met4 met5}
set top_signal [dict get $settings MAX_ROUTING_LAYER]
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1" || $top_signal ne "met4"} {
  fail "signal layers [dict get $settings MIN_ROUTING_LAYER]-$top_signal, expected met1-met4"
}
foreach layer [list [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]] {
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal]} {
    fail "pin layer $layer is above $top_signal"
  }
}

foreach inst $macros {
  if {[regexp {u_bank_b([12])\W} [$inst getName] -> index]} {
    set middle_gap($index) [$inst getBBox]
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* $name]} {
    set side west
  } elseif {[string match out_* $name]} {
    set side east
  } else {
    set side south
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal]} {
        fail "pin $name is on $layer"
      }
      set actual [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$actual ne $side} {
        fail "pin $name is on the $actual edge, expected $side"
      }
      if {$name in {clk axi_clk} && [info exists middle_gap(2)] &&
          ([$box xMin] < [$middle_gap(1) xMax] || [$box xMax] > [$middle_gap(2) xMin])} {
        fail "clock pin $name is outside the middle gap of set B"
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getName] eq "met5"} {
        fail "signal net [$net getName] has a met5 shape"
      }
    }
  }
}

foreach supply {VDD VSS} {
  set met5_shapes 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        incr met5_shapes
      }
    }
  }
  if {$met5_shapes == 0} {
    fail "supply $supply has no met5 stripes"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follows a clock pin back through the clock tree's buffers and inverters and
# through clock gates to its port. The result is the port name, prefixed with
# ~ for an odd number of inversions; a net that leads to no port keeps its own
# name, so that it shows in the messages.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dl?clkp_} $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv(lp)?_|__bufinv_} $master]} {
          set inverted [expr {!$inverted}]
          set next [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return [expr {$inverted ? "~" : ""}][$net getName]
}

# A buffer or inverter: one signal input, one output, no clock.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Follows a scan net through buffers, inverters, lockup latches and the output
# gates to the next
# scan data pin or to a port. Returns the flop, the port name, and the latches
# passed on the way.
proc next_in_chain {net} {
  set pending [list $net]
  set found {}
  set latches 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match "*__and2_*" $master] && $pin eq "A"} {
        # the gate between a chain's last flop and scan_out, open in test mode
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match "*__dlxtn_*" $master] && $pin eq "D"} {
        incr latches
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $latches]
}

set scan_flops 0
set spare_flops {}
set exempt 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match "spare_*" [$inst getName]]} {
    lappend spare_flops $inst
    if {[llength [spare_untied_pins $inst]] == 0} {
      incr exempt
      continue
    }
  }
  incr scan_flops
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port net"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set last   ""
  set ending ""
  while {1} {
    lassign [next_in_chain $net] found latches
    if {[llength $found] != 1} {
      fail "chain $chain branches or breaks after $length flops at [expr {$last eq "" ? "" : [$last getName]}]: [lmap item $found {lindex $item 0}]"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      set ending $item
      break
    }
    set root [clock_root [[$item findITerm CLK] getNet]]
    if {[string trimleft $root ~] ni {clk axi_clk}} {
      fail "flop [$item getName] is clocked from $root, which reaches no clock port"
    }
    if {$last ne "" && $root ne $last_root && $latches == 0} {
      fail "chain $chain passes from $last_root to $root without a lockup latch"
    }
    incr length
    set chained([$item getName]) 1
    set last      $item
    set last_root $root
    set net       [[$item findITerm Q] getNet]
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$ending', expected scan_out\[$chain\]"
  }
  if {$last ne "" && [string match "*first_stage*" [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}
foreach inst $spare_flops {
  set untied [spare_untied_pins $inst]
  if {[llength $untied] > 0 && ![info exists chained([$inst getName])]} {
    fail "spare flop [$inst getName] is off the chains but not tied off: [join $untied {, }]"
  }
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {($longest - $shortest) > $chain_spread * $longest} {
    fail "chain lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}]%"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "utilization %.2f%%, outline %.2f x %.2f um, chains %s" \
  $utilization [um [$die dx]] [um [$die dy]] $lengths]
if {[llength $spare_flops] == 0} {
  puts "spare flops: none in this layout"
} else {
  puts "spare flops: [llength $spare_flops], $exempt tied off and exempt from the chains"
}
foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
