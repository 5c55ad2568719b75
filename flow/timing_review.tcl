# ==============================================================================
# timing_review.tcl  Gate enables, clock arrival and worst paths
# ==============================================================================

foreach name {ODB_FILE SLOW_SPEF FAST_SPEF SLOW_LIB_FILES FAST_LIB_FILES FUNC_SDC SHIFT_SDC
              SLOW_CORNER FAST_CORNER CORE_PERIOD LEVEL REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_review: $name is not set"
  }
}
foreach file [concat $::env(ODB_FILE) $::env(SLOW_SPEF) $::env(FAST_SPEF) $::env(SLOW_LIB_FILES) \
                $::env(FAST_LIB_FILES) $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if {![file readable $file]} {
    error "timing_review: cannot read $file"
  }
}
set started [clock seconds]
set slow_corner $::env(SLOW_CORNER)
set fast_corner $::env(FAST_CORNER)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [concat $slow_libs [lmap lib $fast_libs { if {$lib in $slow_libs} continue; set lib }]] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef -name slow_rc $::env(SLOW_SPEF)
read_spef -name fast_rc $::env(FAST_SPEF)

# ------------------------------------------------------------------------------
# Modes and scenes as signed off
# ------------------------------------------------------------------------------

# Sign-off reads each SDC in a session with one corner, where a port budget is
# referred to the register nearest the mean clock arrival of that corner. Each
# SDC is therefore read while its mode has the slow scene alone, and the fast
# scene, which only the clock arrivals use, is added afterwards.
set ::clock_tree_built 1

set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs -spef slow_rc
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(SHIFT_SDC)

set_mode func
define_scene func_slow -mode func -liberty $slow_libs -spef slow_rc
set ::env(SIGNOFF_MODE) func
read_sdc -mode func $::env(FUNC_SDC)
define_scene func_fast -mode func -liberty $fast_libs -spef fast_rc

foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set core_period [get_property [get_clocks clk] period]
if {abs($core_period - $::env(CORE_PERIOD)) > 1e-6} {
  error "timing_review: clk is timed at $core_period ns, CORE_PERIOD is $::env(CORE_PERIOD)"
}
set axi_period [get_property [get_clocks axi_clk] period]

# Worst slacks, to set against the sign-off figures
set worst {}
foreach {scene side} {func_slow max func_slow min func_fast max func_fast min shift_slow max shift_slow min} {
  set end [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$end eq ""} {
    error "timing_review: no $side path in scene $scene"
  }
  lappend worst [list $scene $side [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

set gates [get_cells -hierarchical -filter {ref_name =~ *sdlclkp*} *]
if {[llength $gates] == 0} {
  error "timing_review: no clock gate (*sdlclkp*) in the design"
}

set gate_rows {}
set untimed_gates {}
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter {name == GATE}]
  set end [lindex [find_timing_paths -to $enable -path_delay max -scenes func_slow] 0]
  if {$end eq ""} {
    lappend untimed_gates [get_full_name $gate]
    continue
  }
  lappend gate_rows [list [get_property $end slack] [get_full_name $gate] \
    [get_name [get_property $end endpoint_clock]] [get_full_name [get_property $end startpoint]]]
}
if {[llength $gate_rows] == 0} {
  error "timing_review: no clock gate enable is timed"
}
set gate_rows [lsort -real -index 0 $gate_rows]

# ------------------------------------------------------------------------------
# Clock arrival at the register clock pins
# ------------------------------------------------------------------------------

# Latency of the active edge at a pin, in ns after the clock edge that starts
# it: {clock {early late}} with the earliest early and the latest late value.
proc pin_latency {scene pin edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source \
           rise_early rise_late fall_early fall_late]} continue
    if {$edge eq "rise"} {
      lassign [list $rise_early $rise_late] early late
    } else {
      lassign [list $fall_early $fall_late] early late
    }
    if {$early eq "---" || $late eq "---"} continue
    set offset [dict get $::edge_times $clock $source]
    set early [expr {$early - $offset}]
    set late  [expr {$late - $offset}]
    if {[dict exists $found $clock]} {
      lassign [dict get $found $clock] known_early known_late
      set early [expr {min($early, $known_early)}]
      set late  [expr {max($late, $known_late)}]
    }
    dict set found $clock [list $early $late]
  }
  return $found
}

# Times of the clock edges of the current mode
proc read_edge_times {} {
  set ::edge_times {}
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set ::edge_times [get_name $clock] ^ [sta::time_sta_ui $rise]
    dict set ::edge_times [get_name $clock] v [sta::time_sta_ui $fall]
  }
}

# sky130 marks the clock pin of a negative-edge flop or an active-low latch
# with _N, and such a register acts on the falling edge.
proc active_edge {pin} {
  expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}
}

set_mode func
read_edge_times

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  lappend register_pins $pin
}

# The latency of a register is midway between its early and late arrival, as
# sign-off counts it.
set arrivals {}
set unclocked 0
foreach pin $register_pins {
  set name [get_full_name $pin]
  set clocked 0
  foreach scene {func_slow func_fast} {
    dict for {clock times} [pin_latency $scene $pin [active_edge $pin]] {
      lassign $times early late
      dict lappend arrivals $clock,$scene [list [expr {($early + $late) / 2}] $name]
      set clocked 1
    }
  }
  if {!$clocked} {
    incr unclocked
  }
}

# First registers of the inputs and last registers of the outputs that have a
# budget. The reset pins are bounded by set_max_delay and have none.
set port_registers {}
set input_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes func_slow \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach end $input_ends {
  if {[$end is_path_delay]} continue
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set output_ends [find_timing_paths -to [all_outputs] -path_delay max -scenes func_slow \
  -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
foreach end $output_ends {
  set pin [get_property $end startpoint]
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# {count min max mean spread earliest latest} of a list of {latency pin}
proc spread {rows} {
  set rows [lsort -real -index 0 $rows]
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 0]}]
  }
  set first [lindex $rows 0]
  set last  [lindex $rows end]
  return [list [llength $rows] [lindex $first 0] [lindex $last 0] [expr {$total / [llength $rows]}] \
    [expr {[lindex $last 0] - [lindex $first 0]}] $first $last]
}

set clock_rows {}
foreach clock {clk axi_clk} {
  foreach scene {func_slow func_fast} {
    if {![dict exists $arrivals $clock,$scene]} {
      error "timing_review: no register clock pin of $clock has an arrival in scene $scene"
    }
    set all_rows [dict get $arrivals $clock,$scene]
    set port_rows {}
    foreach row $all_rows {
      regsub {/[^/]+$} [lindex $row 1] {} instance
      if {[dict exists $port_registers $instance]} {
        lappend port_rows $row
      }
    }
    if {[llength $port_rows] == 0} {
      error "timing_review: no port register of $clock in scene $scene"
    }
    set all_figures [spread $all_rows]
    set mean [lindex $all_figures 3]
    set off_mean 0.0
    foreach row $port_rows {
      set off_mean [expr {max($off_mean, abs([lindex $row 0] - $mean))}]
    }
    lappend clock_rows [list $clock $scene all $all_figures {}]
    lappend clock_rows [list $clock $scene port [spread $port_rows] $off_mean]
  }
}

# ------------------------------------------------------------------------------
# Worst setup paths
# ------------------------------------------------------------------------------

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Distinct cells, and those that are neither buffers nor inverters, among pins
proc cell_count {pins skip} {
  set cells {}
  foreach pin $pins {
    set instance [instance_of $pin]
    if {$instance eq "" || $instance in $skip} continue
    dict set cells $instance 1
  }
  set logic 0
  foreach instance [dict keys $cells] {
    set cell [get_cells $instance]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      incr logic
    }
  }
  return [list [dict size $cells] $logic]
}

proc short_cell {pin} {
  regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $pin] ref_name] {} name
  return $name
}

proc describe_path {scene end} {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  set start     [instance_of $start_pin]
  set finish    [instance_of $end_pin]

  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set data_pins [lmap point $points { lindex $point 0 }]
  lassign [cell_count $data_pins [list $start $finish]] levels logic_levels

  # The path's own pins run back through the launching clock tree to the port.
  set path [$end path]
  set launch_tree {}
  set launch_pin ""
  foreach pin [lrange [$path pins] [llength $points] end] {
    if {[instance_of $pin] eq $start} {
      set launch_pin $pin
    } else {
      lappend launch_tree $pin
    }
  }
  set capture_tree {}
  set capture_path [$end target_clk_path]
  if {$finish ne "" && $capture_path ni {"" NULL}} {
    foreach pin [$capture_path pins] {
      if {[instance_of $pin] ne $finish} {
        lappend capture_tree $pin
      }
    }
  }

  # Stages of the data path, with the clock-to-output delay of the launching
  # register taken from the arrival at its clock pin.
  set stages {}
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path start_path] tag] -> clock source]} {
    error "timing_review: no launching clock edge on the path to [get_full_name $end_pin]"
  }
  set data_start [lindex $points 0 1]
  set launch_latency [expr {$data_start - [dict get $::edge_times $clock $source]}]
  if {$launch_pin ne ""} {
    set latency [pin_latency $scene $launch_pin [active_edge $launch_pin]]
    if {![dict exists $latency $clock]} {
      error "timing_review: no arrival of $clock at [get_full_name $launch_pin]"
    }
    set launch_latency [lindex [dict get $latency $clock] 1]
    set data_start [expr {[dict get $::edge_times $clock $source] + $launch_latency}]
  }
  set cell_delay [expr {[lindex $points 0 1] - $data_start}]
  set wire_delay 0.0
  if {$launch_pin ne ""} {
    lappend stages [list $cell_delay \
      "$start [get_name $launch_pin]->[get_name $start_pin] ([short_cell $start_pin])"]
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] from from_time
    lassign [lindex $points $index] to to_time
    set delay [expr {$to_time - $from_time}]
    set from_cell [instance_of $from]
    if {$from_cell ne "" && $from_cell eq [instance_of $to]} {
      set cell_delay [expr {$cell_delay + $delay}]
      lappend stages [list $delay "$from_cell [get_name $from]->[get_name $to] ([short_cell $to])"]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      set net_pin [expr {[get_property $to is_port] ? $from : $to}]
      lappend stages [list $delay "wire [get_full_name [get_property $net_pin net]] to [get_full_name $to]"]
    }
  }
  set largest [lrange [lsort -real -decreasing -index 0 $stages] 0 1]

  set capture_latency [expr {$finish eq "" ? "" : [$end target_clk_delay] * 1e9}]
  return [dict create slack [get_property $end slack] \
    start [get_full_name $start_pin] end [get_full_name $end_pin] \
    launch_clock [get_name [get_property $end startpoint_clock]] \
    capture_clock [get_name [get_property $end endpoint_clock]] \
    levels $levels logic_levels $logic_levels \
    launch_levels [expr {$start eq "" ? "port" : [lindex [cell_count $launch_tree {}] 0]}] \
    capture_levels [expr {$finish eq "" ? "port" : [lindex [cell_count $capture_tree {}] 0]}] \
    launch_latency $launch_latency capture_latency $capture_latency \
    data_delay [expr {[lindex $points end 1] - $data_start}] \
    cell_delay $cell_delay wire_delay $wire_delay largest $largest]
}

set path_rows {}
foreach {mode scene} {func func_slow shift shift_slow} {
  set_mode $mode
  read_edge_times
  set ends [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  if {[llength $ranked] == 0} {
    error "timing_review: no setup path in mode $mode"
  }
  foreach item [lrange $ranked 0 9] {
    lappend path_rows $mode [describe_path $scene [lindex $item 1]]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set corner_of [dict create func_slow $slow_corner func_fast $fast_corner shift_slow $slow_corner]
set rule [string repeat = 78]

proc title {channel text} {
  puts $channel "\n$::rule\n$text\n$::rule\n"
}

proc format_time {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Timing review of [[ord::get_db_block] getName], $::env(LEVEL)\n"
puts $report [format "%-13s %s" Database $::env(ODB_FILE)]
puts $report [format "%-13s %s" Parasitics $::env(SLOW_SPEF)]
puts $report [format "%-13s %s" "" $::env(FAST_SPEF)]
puts $report [format "%-13s %s" Constraints "$::env(FUNC_SDC) (func)"]
puts $report [format "%-13s %s" "" "$::env(SHIFT_SDC) (shift)"]
puts $report [format "%-13s clk %.3f ns, axi_clk %.3f ns in func mode" Periods $core_period $axi_period]
puts $report [format "%-13s %s (slow), %s (fast)" Corners $slow_corner $fast_corner]

puts $report "\nThe worst slack of each mode and corner in this session is given below, for"
puts $report "comparison with the sign-off figures.\n"
puts $report [format "%-6s %-13s %-6s %10s  %s" Mode Corner Check "Slack (ns)" "Startpoint -> endpoint"]
foreach row $worst {
  lassign $row scene side slack from to
  regsub {_.*} $scene {} mode
  puts $report [format "%-6s %-13s %-6s %10.3f  %s -> %s" $mode [dict get $corner_of $scene] \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack $from $to]
}
puts $report "\nPort paths can differ from sign-off. At the fast corner the port budgets keep"
puts $report "the reference register chosen at the slow corner, which moves input paths by a"
puts $report "few ps. At an output port this timer takes the early arrival at the reference"
puts $report "register for setup and the late one for hold, so output paths come out below"
puts $report "the sign-off slack by up to the spread between the two (about 0.3 ns at the"
puts $report "slow corner). Register to register paths are not affected."

# Clock gate enables
title $report "1. Setup Slack at the Clock Gate Enables"
puts $report "Setup slack at the GATE pin of each of the [llength $gates] clock gates (*sdlclkp*), in func"
puts $report "mode at $slow_corner, worst first.\n"
puts $report [format "%10s  %-8s  %-44s  %s" "Slack (ns)" Clock Gate Startpoint]
foreach row $gate_rows {
  lassign $row slack gate clock from
  puts $report [format "%10.3f  %-8s  %-44s  %s" $slack $clock $gate $from]
}
if {[llength $untimed_gates]} {
  puts $report "\nEnables without a timed path: [join $untimed_gates {, }]"
}

# Clock arrival
title $report "2. Clock Arrival at the Registers"
puts $report "Latency of the active clock edge at every register clock pin (flops and lockup"
puts $report "latches) in func mode, in ns after the edge at the clock port, midway between"
puts $report "the early and the late arrival. Port registers are the first registers of the"
puts $report "inputs and the last registers of the outputs that have a budget. Off mean is"
puts $report "the largest distance of a port register from the mean of all registers of its"
puts $report "clock. Register clock pins without a clock: $unclocked.\n"
puts $report [format "%-8s %-13s %-5s %6s %8s %8s %8s %8s %9s" \
  Clock Corner Set Count Min Max Mean Max-min "Off mean"]
foreach row $clock_rows {
  lassign $row clock scene group figures off_mean
  lassign $figures count low high mean range
  puts $report [format "%-8s %-13s %-5s %6d %8.3f %8.3f %8.3f %8.3f %9s" $clock [dict get $corner_of $scene] \
    $group $count $low $high $mean $range [format_time $off_mean]]
}
puts $report "\nThe latest and the earliest register of each set are listed below.\n"
puts $report [format "%-8s %-13s %-5s %-9s %8s  %s" Clock Corner Set Register "Latency" Pin]
foreach row $clock_rows {
  lassign $row clock scene group figures
  lassign $figures count low high mean range earliest latest
  puts $report [format "%-8s %-13s %-5s %-9s %8.3f  %s" $clock [dict get $corner_of $scene] $group latest \
    {*}$latest]
  puts $report [format "%-8s %-13s %-5s %-9s %8.3f  %s" "" "" "" earliest {*}$earliest]
}

# Worst setup paths
title $report "3. Worst Setup Paths"
puts $report "The ten worst endpoints at $slow_corner in each mode, one path each. Levels"
puts $report "counts the cells of the data path between its start and its end, then those"
puts $report "that are neither buffers nor inverters. Tree counts the cells from the clock"
puts $report "port to the launching and to the capturing clock pin. Launch is the late"
puts $report "clock latency of the launching register (for an input port, the arrival at"
puts $report "the port after the clock edge), and capture the early latency of the"
puts $report "capturing register. Data is the delay from the launching clock pin or port to"
puts $report "the endpoint, split into cells and wires. The two largest stages follow each"
puts $report "path. All times are in ns."
set section 0
foreach mode {func shift} {
  puts $report "\n3.[incr section] $mode mode\n"
  puts $report [format "%3s %8s  %-17s %7s %7s %7s %7s %7s %7s %7s" \
    No. Slack Clocks Levels Tree Launch Capture Data Cells Wires]
  set number 0
  foreach {row_mode path} $path_rows {
    if {$row_mode ne $mode} continue
    dict with path {
      puts $report [format "%3d %8.3f  %-17s %7s %7s %7s %7s %7.3f %7.3f %7.3f" [incr number] $slack \
        $launch_clock->$capture_clock $levels/$logic_levels $launch_levels/$capture_levels \
        [format_time $launch_latency] [format_time $capture_latency] $data_delay $cell_delay $wire_delay]
      puts $report "    from      $start"
      puts $report "    to        $end"
      set label largest
      foreach stage $largest {
        puts $report [format "    %-9s %6.3f  %s" $label {*}$stage]
        set label ""
      }
    }
  }
}
# Paths through the spares in use
set used_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "spare_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match "spare_*_tie" [$net getName]]} {
      lappend used_spares [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $used_spares] > 0} {
  title $report "4. Paths through the Spares in Use"
  puts $report "The worst setup path in func mode at $slow_corner and the worst hold path at"
  puts $report "$fast_corner through the output of each spare that a change has taken, in ns.\n"
  puts $report [format "%-28s %8s %8s  %s" Spare Setup Hold "Setup path"]
  foreach spare [lsort -index 0 $used_spares] {
    lassign $spare name pin
    set through [get_pins $name/$pin]
    set setup_end [lindex [find_timing_paths -through $through -path_delay max -scenes func_slow] 0]
    set hold_end  [lindex [find_timing_paths -through $through -path_delay min -scenes func_fast] 0]
    if {$setup_end eq "" || $hold_end eq ""} {
      error "timing_review: no timed path through $name/$pin"
    }
    puts $report [format "%-28s %8.3f %8.3f  %s -> %s" $name [get_property $setup_end slack] \
      [get_property $hold_end slack] [get_full_name [get_property $setup_end startpoint]] \
      [get_full_name [get_property $setup_end endpoint]]]
  }
}
close $report

puts [format "timing_review: %s reviewed in %d s" $::env(LEVEL) [expr {[clock seconds] - $started}]]
