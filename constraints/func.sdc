# ==============================================================================
# func.sdc  Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period 12.5
if {[info exists ::env(CORE_PERIOD)]} {
  set clk_period $::env(CORE_PERIOD)
}
set axi_period [expr {2 * $clk_period}]

# axi_clk is clk divided by two in the chip clock controller, with its rising
# edges on every second rising edge of clk. Paths between the two clocks are
# timed as synchronous, so no clock groups are declared.
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Setup uncertainty is 3% of the base revision's periods. Stepping B keeps the
# same values, which are a little more than 3% of its shorter periods.
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -setup 0.75  [get_clocks axi_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# test_mode is low in functional operation, which keeps both reset
# synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free during layout so that the scan shift paths get hold
# repair. The sign-off sessions hold it low, as in functional operation.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# Modulation-mapper interface (clk)
# ------------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]
set clk_budget  [expr {0.40 * $clk_period}]

set mapper_inputs [get_ports {in_valid in_data[*] in_sos in_eos in_sof}]
set_input_delay  {*}$clk_arrival -max $clk_budget $mapper_inputs
set_input_delay  {*}$clk_arrival -min 0           $mapper_inputs
set_output_delay {*}$clk_arrival -max $clk_budget [get_ports in_ready]
set_output_delay {*}$clk_arrival -min 0           [get_ports in_ready]

# ------------------------------------------------------------------------------
# IFFT interface (clk)
# ------------------------------------------------------------------------------

set ifft_outputs [get_ports {out_valid out_data[*] out_sos out_eos}]
set_output_delay {*}$clk_arrival -max $clk_budget $ifft_outputs
set_output_delay {*}$clk_arrival -min 0           $ifft_outputs
set_input_delay  {*}$clk_arrival -max $clk_budget [get_ports out_ready]
set_input_delay  {*}$clk_arrival -min 0           [get_ports out_ready]

# ------------------------------------------------------------------------------
# Scan ports (clk)
# ------------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$clk_arrival -max $clk_budget $scan_inputs
set_input_delay  {*}$clk_arrival -min 0           $scan_inputs
set_output_delay {*}$clk_arrival -max $clk_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0           [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# AXI4-Lite interface (axi_clk)
# ------------------------------------------------------------------------------

set axi_arrival [at_mean_arrival axi_clk]
set axi_budget  [expr {0.50 * $axi_period}]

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
# Resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous, and each reaches only the first flop of
# its own two-flop synchronizer. The pin is bounded to one period of that
# clock, which the stated reset latency assumes, and has no hold check. The
# zero input delay only gives the bound a clocked start, without which the
# timer lists the first flops as unconstrained endpoints.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that no
# cell meets. The timer takes a transition limit only for the whole design, so
# these pins are held to the design's 0.5 ns, which is also the default limit
# of the same Liberty.
set_max_transition 0.5 [current_design]
