# ==============================================================================
# read_abstract.tcl  Block abstract read by the layout tool
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "read_abstract: no macro $::env(DESIGN) in $::env(LEF_FILE)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "read_abstract: %s, class %s, %.3f by %.3f um, %d pins, %d obstructions" \
  [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]
