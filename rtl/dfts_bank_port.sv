// ============================================================================
// dfts_bank_port.sv  Bank address, write and read capture registers
// ============================================================================

module dfts_bank_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [8:0]  rd_word,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [8:0]  wr_word,
  input  logic [31:0] wr_data,

  output logic        ram_rd_en,
  output logic [8:0]  ram_rd_addr,
  input  logic [31:0] ram_rd_data,
  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data
);

  logic read_issued;
  logic read_clk;
  logic write_clk;
  logic capture_clk;

  // ==========================================================================
  // Register clock gates
  // ==========================================================================

  // Each gate follows the load enable of its registers, which stays on the
  // registers as well, so a gate that opens too often changes no state.
  dfts_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  dfts_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  dfts_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_rd_en   <= 1'b0;
      ram_wr_en   <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      ram_rd_en   <= rd_en;
      ram_wr_en   <= wr_en;
      read_issued <= ram_rd_en;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rd_en) begin
      ram_rd_addr <= rd_word;
    end
  end

  always_ff @(posedge write_clk) begin
    if (wr_en) begin
      ram_wr_addr <= wr_word;
      ram_wr_data <= wr_data;
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The macro drives its read data after the falling edge, so this flop sits
  // at the read pins and has half a cycle.
  always_ff @(posedge capture_clk) begin
    if (read_issued) begin
      rd_data <= ram_rd_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A four-state or random start state means nothing until the reset has
  // acted, so the checks stay off while rst is high or unknown and until one
  // edge after the first reset. That edge is skipped too, because an attempt
  // there samples the state from before the reset cleared it.

`ifndef SYNTHESIS

  bit reset_seen = 1'b0;
  bit checks_on  = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  read_write_same_word : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (ram_rd_en && ram_wr_en) |-> ram_rd_addr != ram_wr_addr
  );

`endif

endmodule
