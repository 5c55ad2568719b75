// ============================================================================
// dfts_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module dfts_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic pin_reset;
  logic synced_reset;

  assign pin_reset = ~rst_n;

  // Assertion and release both pass the two stages, so the reset is
  // synchronous to clk in both directions.
  dfts_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (pin_reset),
    .data_out (synced_reset)
  );

  assign rst = test_mode ? pin_reset : synced_reset;

endmodule
