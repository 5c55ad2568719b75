// ============================================================================
// dfts_sram_256x32.sv  Cluster map RAM, read-write and read ports
// ============================================================================

module dfts_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rw_rst,
  input  logic        rw_en,
  input  logic        rw_we,
  input  logic [3:0]  rw_wstrb,
  input  logic [7:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,

  input  logic        rd_rst,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic rw_trail;
  logic rd_trail;
  logic rw_clock_enable;
  logic rd_clock_enable;
  logic rw_clk;
  logic rd_clk;

  // ==========================================================================
  // Port clock gates
  // ==========================================================================

  // As in the bank RAM, each port's clock runs for one cycle after its last
  // access, and the trail flops have no reset. Each gate opens on the reset
  // of the logic that drives its port.
  always_ff @(posedge clk) begin
    rw_trail <= rw_en;
    rd_trail <= rd_en;
  end

  assign rw_clock_enable = rw_rst | rw_en | rw_trail;
  assign rd_clock_enable = rd_rst | rd_en | rd_trail;

  dfts_clock_gate u_rw_clock_gate (
    .clk         (clk),
    .enable      (rw_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rw_clk)
  );

  dfts_clock_gate u_rd_clock_gate (
    .clk         (clk),
    .enable      (rd_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (rw_clk),
    .csb0   (~rw_en),
    .web0   (~rw_we),
    .wmask0 (rw_wstrb),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
