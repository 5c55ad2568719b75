// ============================================================================
// dfts_whitebox_twiddle.sv  Twiddle table registers load only valid phases
// ============================================================================

module dfts_whitebox_twiddle (
  input logic         clk,
  input logic         in_valid,
  input logic [247:0] stage
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  logic [247:0] last_stage;
  logic         last_valid;
  bit           sampled;

  initial begin
    twiddles++;
    sampled = 1'b0;
  end

  // clk is the core clock. The registers may change at an edge only if the
  // phase input was valid in the cycle before it.
  always @(negedge clk) begin
    if (checks_on) begin
      if (sampled && !last_valid && stage !== last_stage)
        report_error($sformatf("%m: stage-1 registers changed without a valid phase (bits %h)",
                               stage ^ last_stage));
      last_stage = stage;
      last_valid = in_valid;
      sampled    = 1'b1;
    end
  end

endmodule
