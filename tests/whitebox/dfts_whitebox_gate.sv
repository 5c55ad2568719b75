// ============================================================================
// dfts_whitebox_gate.sv  Enable checks at one core clock gate
// ============================================================================

module dfts_whitebox_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    gates++;
  end

  // The gate latches its enable while clk is low, so the level seen at the
  // falling edge decides whether the next rising edge passes.
  always @(negedge clk) begin
    if (checks_on) begin
      if (core_reset && enable !== 1'b1)
        report_error($sformatf("%s: clock gate closed in core reset", name));
      if (gates_idle && (enable | test_enable) !== 1'b0)
        report_error($sformatf("%s: clock gate open while the block is idle", name));
    end
  end

endmodule
