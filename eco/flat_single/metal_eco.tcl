# ==============================================================================
# metal_eco.tcl  CTRL.FLAT_SINGLE from spare cells, metal only
# ==============================================================================

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/route_setup.tcl

global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers by name, spares by cluster
# ------------------------------------------------------------------------------

# Synthesis names a register u_unit.signal$TYPE, and the timing rounds keep
# it, while gate and net names differ between databases.
set registers [dict create]
set spares    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "spare_*" $name]} {
    lappend spares $inst
  } elseif {[regexp {^([^$]+)\$} $name -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 910 "metal ECO: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 911 "metal ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc function_of {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
  regsub {_[0-9]+$} $kind {} family
  return $family
}

# ------------------------------------------------------------------------------
# Spare use
# ------------------------------------------------------------------------------

set touched    [dict create]
set used       {}
set new_nets   0

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# The spares and their tie nets are dont_touch against the repair steps of the
# flow, which the ECO lifts for each pin that it moves.
proc attach {iterm net} {
  set old [$iterm getNet]
  touch $old
  [$iterm getInst] setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc new_net {} {
  incr ::new_nets
  set net [odb::dbNet_create $::block "flat_single_$::new_nets"]
  lappend ::new_net_list $net
  return $net
}
set new_net_list {}

# A spare is free while every input is on its cluster's tie net and no output
# has a net.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match "spare_*_tie" [$net getName]]} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match "spare_*_tie" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a function to a point, by Manhattan distance
proc take_spare {family point label} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {[function_of [$inst getMaster]] ne $family || [lsearch -exact $::used $inst] >= 0 || ![is_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "metal ECO: no free spare $family for $label"
  }
  lappend ::used $best
  puts [format "spare %-28s %-10s for %-26s %7.1f um from the loads' centre" \
    [$best getName] $family $label [expr {$best_distance / double($::dbu)}]]
  return $best
}

proc has_spare {family} {
  foreach inst $::spares {
    if {[function_of [$inst getMaster]] eq $family} {
      return 1
    }
  }
  return 0
}

# Centre of the drivers of a list of nets and of a list of instances
proc centre_of {items} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach item $items {
    if {[$item getTypeName] eq "dbNet"} {
      set source [driver $item]
      if {$source eq "NULL"} {
        utl::error FLW 917 "metal ECO: net [$item getName] has no driver"
      }
      lassign [centre [$source getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    } else {
      lassign [centre $item] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One gate on spares: inputs by pin name, a new output net
proc gate {family label inputs {near {}}} {
  if {$near eq ""} {
    set near [centre_of [dict values $inputs]]
  }
  set inst [take_spare $family $near $label]
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
  set output [new_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $iterm $output
    }
  }
  return $output
}

# ------------------------------------------------------------------------------
# FLAT_SINGLE register
# ------------------------------------------------------------------------------

set enable_reg   [register u_regs.enable]
set enable_q     [pin_net $enable_reg Q]
set write_data_0 [pin_net [register {u_regs.w_data[0]}] Q]
set write_data_1 [pin_net [register {u_regs.w_data[1]}] Q]

set flat_reg [take_spare sdfxtp [centre $enable_reg] "the FLAT_SINGLE register"]
set flat_q   [new_net]
attach [$flat_reg findITerm Q] $flat_q

# The register is clocked from the leaf of the configuration clock gate that
# clocks ENABLE, the gate that synthesis gives the bit in the patched RTL.
set config_clock [pin_net $enable_reg CLK]
attach [$flat_reg findITerm CLK] $config_clock
puts "FLAT_SINGLE clock: [$config_clock getName], the leaf of u_regs.enable"

# ------------------------------------------------------------------------------
# FLAT_SINGLE data: copy of ENABLE's data cone
# ------------------------------------------------------------------------------

# The gates of ENABLE's data cone that see its own output or w_data[0] are
# copied onto spares, with FLAT_SINGLE and w_data[1] in their places. The
# write decode and the reset are shared. Buffers are passed through and
# inverters only flip a polarity, so that a copy takes one inverter at most.
set substitute [dict create [$enable_q getName] $flat_q [$write_data_0 getName] $write_data_1]
set depends    [dict create]
set copies     [dict create]
set inverse_of [dict create]

proc is_register {inst} {
  return [regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [[$inst getMaster] getName]]
}

proc depends_on_leaves {net} {
  set name [$net getName]
  if {[dict exists $::substitute $name]} {
    return 1
  }
  if {[dict exists $::depends $name]} {
    return [dict get $::depends $name]
  }
  dict set ::depends $name 0
  set result 0
  set source [driver $net]
  if {$source ne "NULL" && ![is_register [$source getInst]]} {
    foreach iterm [[$source getInst] getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [depends_on_leaves $input]} {
        set result 1
      }
    }
  }
  dict set ::depends $name $result
  return $result
}

proc polarity {signal inverted} {
  if {!$inverted} {
    return $signal
  }
  if {![dict exists $::inverse_of [$signal getName]]} {
    dict set ::inverse_of [$signal getName] [gate inv "inverse of [$signal getName]" [list A $signal]]
  }
  return [dict get $::inverse_of [$signal getName]]
}

# The copy of a net as a pair: a net and whether it is inverted
proc copy_net {net} {
  set name [$net getName]
  if {[dict exists $::substitute $name]} {
    return [list [dict get $::substitute $name] 0]
  }
  if {![depends_on_leaves $net]} {
    return [list $net 0]
  }
  if {[dict exists $::copies $name]} {
    return [dict get $::copies $name]
  }
  set inst   [[driver $net] getInst]
  set family [function_of [$inst getMaster]]
  if {[regexp {^(clk)?buf$|^dlygate|^clkdlybuf} $family]} {
    set result [copy_net [pin_net $inst A]]
  } elseif {[regexp {^(clk)?inv$} $family]} {
    lassign [copy_net [pin_net $inst A]] input inverted
    set result [list $input [expr {!$inverted}]]
  } else {
    # A gate with inverted inputs (nand2b, a21boi) that the spare mix lacks
    # becomes its plain gate with an inverter on each such input.
    set plain [regsub {^([a-z]+[0-9]+)b} $family {\1}]
    set rewrite [expr {$plain ne $family && ![has_spare $family] && [has_spare $plain]}]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [[$iterm getMTerm] getName]
        lassign [copy_net [$iterm getNet]] input inverted
        if {$rewrite && [regsub {_N$} $pin {} pin]} {
          set inverted [expr {!$inverted}]
        }
        lappend inputs $pin [polarity $input $inverted]
      }
    }
    if {$rewrite} {
      set family $plain
    }
    set result [list [gate $family "copy of [$inst getName]" $inputs] 0]
  }
  dict set ::copies $name $result
  return $result
}

set flat_d [polarity {*}[copy_net [pin_net $enable_reg D]]]
attach [$flat_reg findITerm D] $flat_d

# ------------------------------------------------------------------------------
# FLAT_SINGLE read-back on s_axi_rdata[1]
# ------------------------------------------------------------------------------

# rdata[1] also loads FLAT_SINGLE where read_start is true and the address is
# CTRL: ar_have, no write channel held, not busy, ar_word zero.
proc q_of {name} {
  return [pin_net [register $name] Q]
}

set rdata_reg [register {u_regs.s_axi_rdata[1]}]
set rdata_d   [pin_net $rdata_reg D]
set near      [centre $rdata_reg]

set word_low  [gate nor4 "ar_word 3:0 zero" [list A [q_of {u_regs.ar_word[0]}] B [q_of {u_regs.ar_word[1]}] \
                                                  C [q_of {u_regs.ar_word[2]}] D [q_of {u_regs.ar_word[3]}]]]
set word_mid  [gate nor4 "ar_word 7:4 zero" [list A [q_of {u_regs.ar_word[4]}] B [q_of {u_regs.ar_word[5]}] \
                                                  C [q_of {u_regs.ar_word[6]}] D [q_of {u_regs.ar_word[7]}]]]
set word_high [gate nor4 "ar_word 9:8 zero, no write" [list A [q_of {u_regs.ar_word[8]}] B [q_of {u_regs.ar_word[9]}] \
                                                            C [q_of u_regs.aw_have] D [q_of u_regs.w_have]]]
set idle      [gate nor4 "not busy" [list A [q_of u_regs.map_req] B [q_of u_map_port.map_ack] \
                                          C [q_of u_regs.b_valid_q] D [q_of u_regs.r_valid_q]]]
set ctrl_read [gate and4 "CTRL read start" [list A $word_low B $word_mid C $word_high D $idle]]
set flat_read [gate and2 "FLAT_SINGLE and ar_have" [list A [q_of u_regs.ar_have] B $flat_q]]
set read_term [gate and2 "FLAT_SINGLE read" [list A $ctrl_read B $flat_read]]
set rdata_new [gate or2 "rdata 1 new" [list A $rdata_d B $read_term] $near]
attach [$rdata_reg findITerm D] $rdata_new

# ------------------------------------------------------------------------------
# Mapper: FIRST and LAST of a one-block cluster
# ------------------------------------------------------------------------------

# The entry flops keep their hold mux and scan path. Every other load, found
# through buffers and inverters, moves to FIRST or LAST cleared when both are
# set with FLAT_SINGLE.
set first_reg [register {u_mapper.next_entry[2]}]
set last_reg  [register {u_mapper.next_entry[3]}]
set first_q   [pin_net $first_reg Q]
set last_q    [pin_net $last_reg Q]
set near      [centre_of [list $first_reg $last_reg]]

# The mapper lies some 250 um from the register file, further than a
# drive-1 flop meets the slew limit, so the bit goes there through a buffer.
set flat_far   [gate buf "FLAT_SINGLE to the mapper" [list A $flat_q] [centre $flat_reg]]
set first_keep [gate nand2 "FIRST kept" [list A $flat_far B $last_q] $near]
set last_keep  [gate nand2 "LAST kept" [list A $flat_far B $first_q] $near]
set first_new  [gate and2 "FIRST of the entry" [list A $first_q B $first_keep] $near]
set last_new   [gate and2 "LAST of the entry" [list A $last_q B $last_keep] $near]

# True when a net drives, through buffers alone, only the register's D pin
proc only_reaches {net register} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $register && [[$iterm getMTerm] getName] eq "D"} {
      continue
    }
    if {[regexp {^(clk)?buf$} [function_of [$inst getMaster]]]} {
      set output [pin_net $inst X]
      if {[only_reaches $output $register]} {
        continue
      }
    }
    return 0
  }
  return 1
}

# Moves the functional loads of a net, at even or odd inversion, to the new
# signal. A buffer or inverter whose loads all move is moved whole.
proc move_loads {net register signal inverted} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || $pin eq "SCE" || ($inst eq $register && $pin eq "D") || [lsearch -exact $::used $inst] >= 0} {
      continue
    }
    set family [function_of [$inst getMaster]]
    set is_buffer [regexp {^(clk)?buf$} $family]
    set is_inverter [regexp {^(clk)?inv$} $family]
    if {$is_buffer || $is_inverter} {
      set output [pin_net $inst [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set below [expr {$inverted ^ $is_inverter}]
      if {![has_kept_loads $output $register]} {
        attach $iterm [polarity $signal $inverted]
        puts "moved [$inst getName]/$pin"
      } else {
        move_loads $output $register $signal $below
      }
    } elseif {![only_reaches [output_of $inst] $register]} {
      attach $iterm [polarity $signal $inverted]
      puts "moved [$inst getName]/$pin"
    }
  }
}

proc output_of {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      return [$out getNet]
    }
  }
  return NULL
}

# True when a buffer tree holds a scan input or the register's hold mux
proc has_kept_loads {net register} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[lsearch -exact $::used $inst] >= 0} {
      continue
    }
    if {$pin eq "SCD" || $pin eq "SCE" || ($inst eq $register && $pin eq "D")} {
      return 1
    }
    set family [function_of [$inst getMaster]]
    if {[regexp {^(clk)?buf$|^(clk)?inv$} $family]} {
      if {[has_kept_loads [output_of $inst] $register]} {
        return 1
      }
    } elseif {[only_reaches [output_of $inst] $register]} {
      return 1
    }
  }
  return 0
}

move_loads $first_q $first_reg $first_new 0
move_loads $last_q  $last_reg  $last_new  0

# ------------------------------------------------------------------------------
# Scan: FLAT_SINGLE into a chain
# ------------------------------------------------------------------------------

# The register goes between two flops of the configuration clock leaf, before
# the one nearest to it, and takes that flop's scan enable.
set flat_point [centre $flat_reg]
set target ""
set target_distance 0
foreach iterm [$config_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flat_reg || [[$iterm getMTerm] getName] ne "CLK" || ![string match "*sdfxtp*" [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL"} {
    continue
  }
  set source [driver $scan_in]
  while {$source ne "NULL" && [regexp {^(clk)?buf$} [function_of [[$source getInst] getMaster]]]} {
    set source [driver [pin_net [$source getInst] A]]
  }
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q"} {
    continue
  }
  set previous [$source getInst]
  if {[[$previous findITerm CLK] getNet] ne $config_clock} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - [lindex $flat_point 0]) + abs($y - [lindex $flat_point 1])}]
  if {$target eq "" || $distance < $target_distance} {
    set target $inst
    set target_distance $distance
  }
}
if {$target eq ""} {
  utl::error FLW 913 "metal ECO: no scan link between two flops of [$config_clock getName]"
}
set chain_net [pin_net $target SCD]
puts "FLAT_SINGLE scan: before [$target getName], on its scan input [$chain_net getName]"
attach [$flat_reg findITerm SCD] $chain_net
attach [$flat_reg findITerm SCE] [pin_net $target SCE]
attach [$target findITerm SCD] $flat_q

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# The cut tie nets, the moved loads' nets and the new nets lose their
# detailed wires. Every other signal net is marked special while the router
# runs, because the router moves wires of nets that are only dont_touch to
# make way, and special nets are fixed obstacles to it.
proc reroute {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route: [dict size $::touched]"
  global_route -end_incremental

  set held {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $::touched [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "nets held: [llength $held]"
  set report $::env(ECO_OUT_DIR)/eco_route_drc.rpt
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -output_drc $report
  foreach net $held {
    $net clearSpecial
  }
  if {[file size $report] > 0} {
    utl::error FLW 918 "metal ECO: the router left violations, see $report"
  }
}

# A new net that runs further than a drive-2 spare meets the slew limit over
# gets a spare buffer at its driver.
set buffer_distance 250.0
foreach net $new_net_list {
  set source [[driver $net] getInst]
  if {[regexp {_4$} [[$source getMaster] getName]]} {
    continue
  }
  set loads {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [centre $source] x y
      lassign [centre [$iterm getInst]] lx ly
      set farthest [expr {max($farthest, (abs($lx - $x) + abs($ly - $y)) / double($dbu))}]
    }
  }
  if {$farthest > $buffer_distance} {
    set buffer [take_spare buf [centre $source] "drive of [$net getName]"]
    set driven [new_net]
    foreach iterm $loads {
      attach $iterm $driven
    }
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $driven
    puts [format "buffered %s, %.1f um to its farthest load" [$net getName] $farthest]
  }
}

puts "spares used: [llength $used], new nets: $new_nets"
reroute
set rerouted [dict keys $touched]

# ------------------------------------------------------------------------------
# Antennas by spare diodes
# ------------------------------------------------------------------------------

# A violating net takes the nearest free spare diode to its loads' centre and
# is routed again. New diodes would change the base layers.
for {set pass 1} {$pass <= 3} {incr pass} {
  set report $::env(ECO_OUT_DIR)/antenna_$pass.rpt
  set count [check_antennas -report_file $report]
  puts "antenna pass $pass: $count violating nets"
  if {$count == 0} {
    break
  }
  set touched [dict create]
  global_route -start_incremental
  set file [open $report]
  set text [read $file]
  close $file
  foreach {-> name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 914 "metal ECO: antenna report names unknown net $name"
    }
    if {[lsearch -exact $rerouted $name] < 0} {
      utl::error FLW 915 "metal ECO: antenna fault on untouched net $name"
    }
    set diode [take_spare diode [centre_of [list $net]] "antenna of $name"]
    attach [$diode findITerm DIODE] $net
  }
  reroute
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]
}
if {$count > 0} {
  utl::error FLW 916 "metal ECO: $count nets still break the antenna rule"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Each spare taken, with its farthest load and its farthest input driver
proc distance_to {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] ox oy
  return [expr {(abs($ox - $x) + abs($oy - $y)) / double($::dbu)}]
}

foreach inst $used {
  set load_distance 0.0
  set driver_distance 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set load_distance [expr {max($load_distance, [distance_to $inst [$other getInst]])}]
        }
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set source [driver $net]
      if {$source ne "NULL"} {
        set driver_distance [expr {max($driver_distance, [distance_to $inst [$source getInst]])}]
      }
    }
  }
  puts [format "used %-28s %-26s farthest load %7.1f um, farthest driver %7.1f um" [$inst getName] \
    [[$inst getMaster] getName] $load_distance $driver_distance]
}

puts "=== metal ECO: [llength $used] spares used, [llength $rerouted] nets rerouted"
foreach name [lsort $rerouted] {
  puts "  rerouted $name"
}
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_def $::env(ECO_OUT_DIR)/6_1_fill.def
