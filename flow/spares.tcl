# ==============================================================================
# spares.tcl  Spare cell clusters after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cluster mix
# ------------------------------------------------------------------------------

# kind and count; the first entry is the tie cell of the cluster
set spare_mix {
  conb_1   1
  sdfxtp_1 2
  nand2_2  2
  nor2_2   2
  and2_2   2
  or2_2    1
  a21oi_2  1
  o21ai_2  1
  mux2_2   1
  nor4_2   1
  and4_2   1
  xor2_2   1
  inv_4    1
  buf_4    1
  diode_2  2
}

# the clusters at the register file and the mapper, for a control change
set control_mix {
  conb_1   1
  sdfxtp_1 2
  nand2_2  3
  nor2_2   2
  and2_2   3
  or2_2    2
  a21oi_2  1
  o21ai_2  1
  mux2_2   1
  nor4_2   3
  and4_2   2
  xor2_2   1
  inv_4    1
  buf_4    2
  diode_2  2
}

set grid_columns 27
set grid_rows    7
set macro_margin 20.0

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch_x [expr {($core_x1 - $core_x0) / $grid_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list \
      [expr {[$box xMin] / double($dbu) - $macro_margin}] [expr {[$box yMin] / double($dbu) - $macro_margin}] \
      [expr {[$box xMax] / double($dbu) + $macro_margin}] [expr {[$box yMax] / double($dbu) + $macro_margin}]]
  }
}

set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set inside 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend centres [list $x $y]
    }
  }
}
set grid_clusters [llength $centres]

# A centre inside a macro's keep-out moves to the nearest point outside it
proc outside_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
                      [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

set mixes {}
foreach centre $centres {
  lappend mixes $spare_mix
}

# Two more clusters at the centre of the register file's registers and two at
# the mapper's, side by side, where control changes are likeliest.
foreach unit {u_regs u_mapper} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 901 "spares: no register of $unit found"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend centres [outside_macros [expr {$x - 40.0}] $y] [outside_macros [expr {$x + 40.0}] $y]
  lappend mixes $control_mix $control_mix
}

# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------

# Cells beside the map RAM and in the bank gaps at the core edge lie beyond
# the grid's reach, so a cluster is added at the farthest logic cell until
# every one is within the cover distance. It is 20 um inside the limit of
# 250 um, for the legalization of the clusters.
# Global placement leaves some cells over the macros, which legalization
# moves to their edges, so those are left out of the cover.
set cover_distance 230.0
set macro_outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_outlines [$inst getBBox]
  }
}
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {tap|fill|decap} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over_macro 0
  foreach outline $macro_outlines {
    if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
      set over_macro 1
    }
  }
  if {!$over_macro} {
    lappend logic_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

set nearest {}
foreach point $logic_points {
  lassign $point px py
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  lappend nearest $best
}

set cover_clusters 0
while {1} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $cover_distance} {
    break
  }
  set centre [outside_macros {*}[lindex $logic_points $worst_index]]
  lappend centres $centre
  lappend mixes $spare_mix
  incr cover_clusters
  lassign $centre cx cy
  set updated {}
  foreach point $logic_points distance $nearest {
    lassign $point px py
    set new_distance [expr {abs($px - $cx) + abs($py - $cy)}]
    lappend updated [expr {$new_distance < $distance ? $new_distance : $distance}]
  }
  set nearest $updated
}

# ------------------------------------------------------------------------------
# Cells, ties and placement
# ------------------------------------------------------------------------------

# The cells of a cluster stand in two rows, left to right from 35 um west of
# the centre, for the detailed placer to legalize among the logic.
set row_height 2.72
set cluster 0
set spare_cells 0
foreach centre $centres mix $mixes {
  lassign $centre centre_x centre_y
  set tie_net [odb::dbNet_create $block "spare_${cluster}_tie"]
  set x [expr {$centre_x - 35.0}]
  set y $centre_y
  foreach {kind count} $mix {
    set master [$db findMaster "sky130_fd_sc_hd__$kind"]
    if {$master eq "NULL"} {
      utl::error FLW 902 "spares: no master sky130_fd_sc_hd__$kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_${index}"]
      if {$x > $centre_x + 35.0} {
        set x [expr {$centre_x - 35.0}]
        set y [expr {$y + $row_height}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth] / double($dbu) + 0.92}]
      incr spare_cells

      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$kind eq "conb_1"} {
          if {[$mterm getName] eq "LO"} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }

      # flops stay free: the tree builder stops on a dont_touch flop
      if {$kind ne "sdfxtp_1"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}

global_connect

utl::info FLW 903 "spares: $cluster clusters ($grid_clusters on the grid, 4 at the units, $cover_clusters to cover), $spare_cells cells"
