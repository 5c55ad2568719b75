# ==============================================================================
# shift.sdc  Scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 40.0

# The tester drives the same shift clock into both clock ports, in phase.
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold  0.05                          [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Shift mode is defined by scan_en and test_mode held high. scan_en selects the
# scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets inactive while it shifts. With test_mode high the
# pins drive the internal resets directly, so holding them also keeps the reset
# trees out of this mode.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take twice the derate at
# every corner.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical *u_sram]
set_timing_derate -cell_delay -late  1.10 [get_cells -hierarchical *u_sram]

# ------------------------------------------------------------------------------
# Scan ports (clk)
# ------------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]
set clk_budget  [expr {0.40 * $shift_period}]

set_input_delay  {*}$clk_arrival -max $clk_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_arrival -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max $clk_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0           [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Modulation-mapper and IFFT interfaces (clk)
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {in_valid in_data[*] in_sos in_eos in_sof out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_sos out_eos}]
set_input_delay  {*}$clk_arrival -max $clk_budget $stream_inputs
set_input_delay  {*}$clk_arrival -min 0           $stream_inputs
set_output_delay {*}$clk_arrival -max $clk_budget $stream_outputs
set_output_delay {*}$clk_arrival -min 0           $stream_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite interface (axi_clk)
# ------------------------------------------------------------------------------

set axi_arrival [at_mean_arrival axi_clk]
set axi_budget  [expr {0.50 * $shift_period}]

set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq
}]
set_input_delay  {*}$axi_arrival -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_arrival -min 0           $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0           $axi_outputs

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The SRAM address and mask pins are held to the design limit, as in functional
# mode.
set_max_transition 0.5 [current_design]
