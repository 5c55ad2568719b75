# ==============================================================================
# power_estimate.tcl  Workload power estimate of a stage database
# ==============================================================================

foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set block [ord::get_db_block]

# The builder names its cells clkbuf_*, so their presence marks a built tree,
# behind which the SDC propagates the clocks.
if {[llength [get_cells -quiet clkbuf_*]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The workload file holds one line per pin of the routed netlist, followed by
# a loop of sign-off timer calls that this tool lacks. Only the assignments
# are evaluated.
namespace eval ::so {}
set file [open $::env(ACTIVITY_FILE)]
set lines {}
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    lappend lines $line
  }
}
close $file
eval [join $lines \n]
unset lines

set repeater_pattern {__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$}

# Clock ports
set net_value [dict create]
foreach clock [all_clocks] {
  set rate [expr {2.0 / ([get_property $clock period] * 1e-9)}]
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    dict set net_value [$net getName] [list $rate 0.5]
  }
}

# Nets with a pin of the workload netlist, the driver's value first
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $net_value [$net getName]]} continue
  set value {}
  foreach bterm [$net getBTerms] {
    set key [string map {\\ {}} [$bterm getName]]
    if {[info exists ::so::activity($key)]} {
      set value $::so::activity($key)
    }
  }
  foreach iterm [$net getITerms] {
    if {$value ne ""} break
    set key [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($key)] && [$iterm isOutputSignal]} {
      set value $::so::activity($key)
    }
  }
  foreach iterm [$net getITerms] {
    if {$value ne ""} break
    set key [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($key)]} {
      set value $::so::activity($key)
    }
  }
  if {$value eq ""} {
    lappend pending $net
  } else {
    dict set net_value [$net getName] $value
  }
}

# Buffers and inverters that the layout added (tree, repair) pass the value of
# their input net on, an inverter with its duty reversed. Chains are followed
# to the end, and nets that are still left go by the timer's own propagation.
set changed 1
while {$changed} {
  set changed 0
  set left {}
  foreach net $pending {
    set driver [$net getFirstOutput]
    set source NULL
    if {$driver ne "NULL" && [regexp $repeater_pattern [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [$iterm getNet]
        }
      }
    }
    if {$source eq "NULL" || ![dict exists $net_value [$source getName]]} {
      lappend left $net
      continue
    }
    lassign [dict get $net_value [$source getName]] rate duty
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      set duty [expr {1.0 - $duty}]
    }
    dict set net_value [$net getName] [list $rate $duty]
    set changed 1
  }
  set pending $left
}

# Rates are per second in the workload file and per nanosecond, the time unit
# of the libraries, here.
set groups [dict create]
set annotated 0
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  incr total [llength $pins]
  if {![dict exists $net_value [$net getName]]} continue
  incr annotated [llength $pins]
  dict lappend groups [dict get $net_value [$net getName]] {*}$pins
}
dict for {value pins} $groups {
  lassign $value rate duty
  set_power_activity -pins [get_pins -quiet $pins] -density [expr {$rate * 1e-9}] -duty $duty
}
utl::info FLW 551 [format "Activity on %d of %d pins (%.1f%%), %d nets left to propagation." \
  $annotated $total [expr {100.0 * $annotated / max($total, 1)}] [llength $pending]]

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

report_power -digits 4

# Clock network: from the clock ports through buffers, inverters and gates
set clock_cells [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]]} continue
    if {![regexp $repeater_pattern $master] && ![string match *dlclkp* $master]} continue
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}

set kinds {clock_tree registers buffers logic macros}
foreach kind $kinds {
  dict set sums $kind 0.0
  dict set counts $kind 0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [[$block findInst $name] getMaster]
  if {[$master getType] eq "BLOCK"} {
    set kind macros
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_tree
  } elseif {[get_property $inst is_sequential]} {
    set kind registers
  } elseif {[regexp $repeater_pattern [$master getName]]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict set sums $kind [expr {[dict get $sums $kind] + [lindex [sta::instance_power $inst $scene] 3]}]
  dict incr counts $kind
}

# The SRAM Liberty leaves out most of the macros' power. Sign-off adds the
# figure that the locked limits give each macro at full activity, and so does
# this estimate.
set file [open $::env(LIMITS_FILE)]
set macro_mw [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set macro_mw $name $value
  }
}
close $file
if {![dict size $macro_mw]} {
  utl::error FLW 552 "No macro_mw entries in $::env(LIMITS_FILE)."
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $name]} {
    dict set sums macros [expr {[dict get $sums macros] + 1e-3 * [dict get $macro_mw $name]}]
  }
}

set whole 0.0
foreach kind $kinds {
  set whole [expr {$whole + [dict get $sums $kind]}]
  puts [format "POWER %-10s %8.3f mW  %7d cells" $kind [expr {1e3 * [dict get $sums $kind]}] \
    [dict get $counts $kind]]
}
puts [format "POWER %-10s %8.3f mW" total [expr {1e3 * $whole}]]
