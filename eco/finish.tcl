# ==============================================================================
# finish.tcl  Legalizes, routes and writes an ECO round's database
# ==============================================================================

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

proc changed_cells {} {
  global block start_cells
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict set changed $name moved
    }
  }
  return $changed
}

proc count_kinds {changed} {
  set counts [dict create added 0 resized 0 moved 0]
  foreach kind [dict values $changed] {
    dict incr counts $kind
  }
  return $counts
}

set changed [changed_cells]
puts "round edits before legalization: [count_kinds $changed]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only changed cells move. Every other placed cell is locked, and set back to
# PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PROJECT_DIR)/flow/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [changed_cells]
puts "round edits after legalization: [count_kinds $changed]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Every net on a changed cell loses its detailed wires, since its pins moved
# or changed shape.
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [dict size $touched]"

global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
  -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt

# Long rerouted nets can break the antenna rule again
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt
  check_antennas
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

report_round "end of round, routed, on the start's parasitics for unchanged nets"
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT_DIR)/6_1_fill.sdc
