// ============================================================================
// dfts_whitebox_product.sv  Valid products take twiddles of valid phases
// ============================================================================

module dfts_whitebox_product (
  input logic clk,
  input logic data_valid,
  input logic phase_valid
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  logic [1:0] phase_history;

  initial begin
    multipliers++;
    phase_history = 2'b00;
  end

  // clk is the engine clock, so the history counts engine edges. A twiddle
  // reaches the multiplier two edges after its phase, through the table
  // and the quadrant registers.
  always @(negedge clk) begin
    if (checks_on && !core_reset && data_valid === 1'b1) begin
      products++;
      if (phase_history[1] !== 1'b1)
        report_error($sformatf("%m: valid product with a twiddle of no valid phase"));
    end
    phase_history = {phase_history[0], phase_valid === 1'b1};
  end

endmodule
