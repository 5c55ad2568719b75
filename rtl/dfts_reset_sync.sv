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

  // The test bypass is a library mux that synthesis keeps. Merged into the
  // logic behind it, the pin reached that logic by a path that test_mode no
  // longer blocks, so the asynchronous pin fed flops of the clock directly.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (synced_reset),
    .A1 (pin_reset),
    .S  (test_mode),
    .X  (rst)
  );

endmodule
