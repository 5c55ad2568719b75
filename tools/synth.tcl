# ==============================================================================
# synth.tcl  Synthesis of lectoure_dfts at the slow corner
# ==============================================================================

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library goes first because it sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

set_thread_count $::env(SYNTH_THREADS)

# Enable flops have only a slow scan twin (sedfxtp), so enables are built as a
# mux in front of a plain flop.
set_dont_use {*probe* *lpflow* *__edfxtp_* *__edfxbp_*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their source names and are never merged, so that the sign-off
# register check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Clock gates stay even where synthesis proves their enable constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"]

# The reset synchronizers' test bypass muxes stay as cells of their own.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *__mux2_*"]

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
