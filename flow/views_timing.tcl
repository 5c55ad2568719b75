# ==============================================================================
# views_timing.tcl  Hand-off timing model or SDC at one corner
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The model is written without the drive of the inputs. A driving cell would
# be counted into every arc of the model, and once more by the driver that the
# chip puts in front of the block.
set model [expr {[info exists ::env(MODEL_FILE)] && $::env(MODEL_FILE) ne ""}]
if {$model} {
  set channel [open $::env(SDC_FILE) r]
  set source_lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $source_lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "$::env(SDC_FILE) sets a driving cell in a form that cannot be left out"
  }
  file mkdir $::env(WORK_DIR)
  set sdc_file [file join $::env(WORK_DIR) [file rootname [file tail $::env(MODEL_FILE)]].sdc]
  set channel [open $sdc_file w]
  puts $channel [join $kept \n]
  close $channel
} else {
  set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The writer puts the derates into the model's checks but not into its delay
# arcs, which left clock-to-output 0.44 ns short of flat timing on the base.
# The late derate is applied here to every delay table, and the early one to
# the groups that hold early times (marked with an sdf_cond) and to the
# shortest clock tree path.
proc derate_factors {} {
  set file [file join $::env(WORK_DIR) derates.sdc]
  write_sdc -digits 6 $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set factors {}
  foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\\S+)\\s*\$" $text -> value]} {
      error "no design-wide $side derate in the constraints"
    }
    dict set factors $side $value
  }
  return $factors
}

proc scale_values {line factor} {
  set parts [split $line \"]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set numbers [lmap number [split [lindex $parts $index] ,] {
      format %.6g [expr {[string trim $number] * $factor}]
    }]
    lset parts $index [join $numbers ,]
  }
  return [join $parts \"]
}

proc derate_group {lines factors} {
  set type [lindex [regexp -inline {timing_type\s*:\s*(\w+)} [join $lines \n]] 1]
  set early [expr {[lsearch -regexp $lines {^\s*sdf_cond\s*:}] >= 0 || $type eq "min_clock_tree_path"}]
  if {$type ni {rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}} {
    return $lines
  }
  set factor [dict get $factors [expr {$early ? "early" : "late"}]]
  set table ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
    } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*(values\s*\(|")} $line]} {
      set line [scale_values $line $factor]
    }
    if {[regexp {^\s*\}} $line]} {
      set table ""
    }
    lappend result $line
  }
  return $result
}

if {$model} {
  set raw_model $::env(MODEL_FILE).raw
  write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN_NAME) $raw_model
  set factors [derate_factors]

  set input [open $raw_model r]
  set output [open $::env(MODEL_FILE) w]
  set group {}
  set depth 0
  while {[gets $input line] >= 0} {
    if {![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set depth 0
    }
    if {[llength $group] || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        puts $output [join [derate_group $group $factors] \n]
        set group {}
      }
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  if {[llength $group]} {
    error "unterminated timing group in $raw_model"
  }
  file delete $raw_model
}

# The written constraints hold every value as computed, with the budgets'
# reference pins and the mode's period, and need no helper to be read.
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -digits 6 $::env(SDC_OUT)
}
