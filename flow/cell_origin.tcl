# ==============================================================================
# cell_origin.tcl  Cell count of the routed base by stage and kind
# ==============================================================================

# ------------------------------------------------------------------------------
# Instance list of one database
# ------------------------------------------------------------------------------

# A session holds one database, so the main run starts one session of the same
# tool on this script for each stage, with LIST_FILE set. Fill and decap cells
# are written as counts by master, to keep the lists small.
if {[info exists ::env(LIST_FILE)]} {
  read_db $::env(ODB_FILE)
  set spacers [dict create]
  set out [open $::env(LIST_FILE) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr spacers [$master getName]
      continue
    }
    puts $out "[$inst getName]\t[$master getName]\t[$master getType]"
  }
  dict for {name count} $spacers {
    puts $out "#spacer\t$name\t$count"
  }
  close $out
  exit
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set work_dir    $::env(WORK_DIR)
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.15}]

set stages {
  1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell
  2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
  3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
  6_final
}

file mkdir $work_dir
foreach stage $stages {
  set odb_file  [file join $results_dir $stage.odb]
  set list_file [file join $work_dir $stage.tsv]
  if {[file exists $list_file] && [file mtime $list_file] >= [file mtime $odb_file]} {
    continue
  }
  set ::env(ODB_FILE)  $odb_file
  set ::env(LIST_FILE) $list_file
  exec [info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script] 2>@ stderr
}
unset -nocomplain ::env(LIST_FILE)

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# The kind follows the name that each step gives to the cells it makes. Cells
# that keep a synthesis name are synthesis cells, tie cells excepted. Spare
# cells are a kind of their own whatever their master, their tie cells and
# diodes included.
proc cell_kind {name master type} {
  if {[string match spare_* $name]} {
    return "spare cell"
  }
  switch -- $type {
    BLOCK            { return macro }
    CORE_WELLTAP     { return tap }
    CORE_ANTENNACELL { return "antenna diode" }
  }
  if {[string match ENDCAP* $type]} { return endcap }
  switch -regexp -- $name {
    {^scan_lockup_}                    { return "scan lockup latch" }
    {^scan_out_gate_}                  { return "scan output gate" }
    {^clkbuf_}                         { return "clock tree" }
    {^axi_clk_delay}                   { return "clock delay line" }
    {^hold\d}                          { return "hold buffer" }
    {^(input|output)\d}                { return "port buffer" }
    {^(load_slew|max_cap|wire)\d}      { return "design repair" }
    {^(rebuffer|remap|split|clone)\d}  { return "timing repair" }
    {^ant(buf|load)\d}                 { return "antenna repair" }
  }
  if {[string match *__conb_* $master]} {
    return "tie cell"
  }
  return synthesis
}

proc read_list {file} {
  set cells   [dict create]
  set spacers [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name master type
    if {$name eq "#spacer"} {
      dict set spacers $master $type
    } else {
      dict set cells $name [list $master $type]
    }
  }
  close $in
  list $cells $spacers
}

# Pin name of a path end without its bus index, or "port"
proc end_pin {path} {
  set name [get_full_name [get_property $path endpoint]]
  if {![regsub {.*/} $name {} pin]} {
    return port
  }
  regsub {\[\d+\]$} $pin {} pin
  return $pin
}

# ------------------------------------------------------------------------------
# Changes between stages
# ------------------------------------------------------------------------------

# Added and removed are taken by name between one stage database and the next,
# so a cell made and removed within one stage is not seen.
set origin   [dict create]
set previous {}
foreach stage $stages {
  lassign [read_list [file join $work_dir $stage.tsv]] cells spacers

  set added   [dict create]
  set removed [dict create]
  dict for {name info} $cells {
    if {![dict exists $origin $name]} {
      dict set origin $name $stage
      dict incr added [cell_kind $name {*}$info]
    }
  }
  if {$previous ne ""} {
    dict for {name info} $previous {
      if {![dict exists $cells $name]} {
        dict incr removed "[cell_kind $name {*}$info] from [dict get $origin $name]"
        dict unset origin $name
      }
    }
  }

  set counts [dict create logic 0 diode 0 tap 0 macro 0 fill 0 decap 0 spare 0]
  dict for {name info} $cells {
    if {[string match spare_* $name]} {
      dict incr counts spare
      continue
    }
    switch -- [lindex $info 1] {
      CORE             { dict incr counts logic }
      CORE_ANTENNACELL { dict incr counts diode }
      CORE_WELLTAP     { dict incr counts tap }
      BLOCK            { dict incr counts macro }
    }
  }
  dict for {master count} $spacers {
    dict incr counts [expr {[string match *decap* $master] ? "decap" : "fill"}] $count
  }

  puts [format "STAGE %-22s logic %6d  diodes %3d  spares %4d  taps %6d  fill %6d  decap %d  macros %d" \
    $stage {*}[lmap key {logic diode spare tap fill decap macro} {dict get $counts $key}]]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
    puts [format "  added    %7d  %s" $count $kind]
  }
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $removed] {
    puts [format "  removed  %7d  %s" $count $kind]
  }
  set previous $cells
}

# ------------------------------------------------------------------------------
# Final cells by kind and stage of origin
# ------------------------------------------------------------------------------

set final [dict create]
dict for {name info} $previous {
  dict incr final "[cell_kind $name {*}$info]\t[dict get $origin $name]"
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $final] {
  lassign [split $key \t] kind stage
  puts [format "FINAL  %7d  %-20s %s" $count $kind $stage]
}
dict for {master count} $spacers {
  puts [format "FINAL  %7d  %-20s %s" $count $master 5_3_fillcell]
}

# ------------------------------------------------------------------------------
# Timing database at the fast corner
# ------------------------------------------------------------------------------

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $results_dir $::env(HOLD_STAGE).odb]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_count [dict create]
set cell_area   [dict create]
set clusters    [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [$inst getMaster]
  set kind [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
  dict incr spare_count $kind
  dict set cell_area $kind [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set clusters $cluster 1
}

set spare_cells 0
set spare_area  0.0
foreach kind [lsort [dict keys $spare_count]] {
  set count [dict get $spare_count $kind]
  set area  [expr {$count * [dict get $cell_area $kind]}]
  puts [format "SPARE  %5d  %-12s %10.2f um2" $count $kind $area]
  incr spare_cells $count
  set spare_area [expr {$spare_area + $area}]
}
if {$spare_cells == 0} {
  puts "SPARE  none in $::env(HOLD_STAGE)"
} else {
  puts [format "SPARE  %5d  %-12s %10.2f um2 in %d clusters of %s" \
    $spare_cells total $spare_area [dict size $clusters] $::env(HOLD_STAGE)]
}

# ------------------------------------------------------------------------------
# Output nets by kind
# ------------------------------------------------------------------------------

# Share of cells that drive a single load, and the median span (half
# perimeter) of the nets that they drive, for each kind of 100 cells or more
set loads [dict create]
set spans [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![dict exists $origin $name]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net  [$output getNet]
  set box  [$net getTermBBox]
  set key  "[cell_kind $name [[$inst getMaster] getName] CORE]\t[dict get $origin $name]"
  dict lappend loads $key [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  dict lappend spans $key [expr {double([$box dx] + [$box dy]) / $dbu}]
}
dict for {key counts} $loads {
  if {[llength $counts] < 100} {
    continue
  }
  set single [llength [lsearch -all -exact $counts 1]]
  set sorted [lsort -real [dict get $spans $key]]
  lassign [split $key \t] kind stage
  puts [format "NETS  %6d  %-16s %-22s one load %5.1f%%  median span %6.1f um" [llength $counts] \
    $kind $stage [expr {100.0 * $single / [llength $counts]}] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# ------------------------------------------------------------------------------
# Hold cells at the fast corner
# ------------------------------------------------------------------------------

# Each hold buffer is timed on the worst hold path through its output. The
# delay of every hold buffer on that path is taken off its slack, which gives
# the slack that the path would have without them. The load that a removed
# buffer would hand back to its driver is not modelled.
report_worst_slack -min -digits 3

set endpoints [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e30]
set below [dict create]
foreach path $endpoints {
  if {[get_property $path slack] < $hold_margin} {
    dict incr below [end_pin $path]
  }
}
puts "HOLD endpoints timed [llength $endpoints], below $hold_margin ns: $below"

set bins [dict create]
foreach inst [get_cells hold*] {
  if {![regexp {^hold\d+$} [get_full_name $inst]]} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $output] 0]
  if {$path eq ""} {
    dict incr bins "untimed"
    continue
  }
  set hold_delay 0.0
  set arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" &&
        [regexp {^hold\d+$} [get_full_name [$pin instance]]]} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - $arrival}]
    }
    set arrival [get_property $point arrival]
  }
  set without [expr {[get_property $path slack] - $hold_delay}]
  if {$without < 0.0} {
    set bin "below 0"
  } elseif {$without < $hold_margin} {
    set bin "0 to $hold_margin"
  } else {
    set bin "$hold_margin and above"
  }
  dict incr bins "$bin\t[dict get $origin [get_full_name $inst]]\t[end_pin $path]"
}
foreach key [lsort [dict keys $bins]] {
  puts [format "HOLD  %5d  %s" [dict get $bins $key] [string map {\t "  "} $key]]
}
