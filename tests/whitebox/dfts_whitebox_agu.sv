// ============================================================================
// dfts_whitebox_agu.sv  Address generator stopped in reset and idle
// ============================================================================

module dfts_whitebox_agu (
  input logic clk,
  input logic running,
  input logic addr_valid,
  input logic phase_valid
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  initial generators++;

  // clk is the core clock, since the generator's own clock stops when idle.
  always @(negedge clk) begin
    if (checks_on && (core_reset || state_idle) && {running, addr_valid, phase_valid} !== 3'b0)
      report_error($sformatf("%m: generator running %b, address valid %b, phase valid %b %s",
                             running, addr_valid, phase_valid, phase_name()));
  end

endmodule
