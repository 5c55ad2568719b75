# ==============================================================================
# scan_swap.tcl  Replace every flop by its scan twin
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 511 "no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s$cell]
  if {$scan_master eq "NULL"} {
    utl::error FLW 512 "[$inst getName] ($master_name) has no scan twin"
  }

  # The twin takes the old instance's name, so that register names survive
  # for the equivalence and sign-off checks.
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

utl::info FLW 513 "$swapped flops replaced by scan flops"
