// ============================================================================
// dfts_sram_256x32.sv  Cluster map RAM, read-write and read ports
// ============================================================================

module dfts_sram_256x32 (
  input  logic        clk,

  input  logic        rw_en,
  input  logic        rw_we,
  input  logic [3:0]  rw_wstrb,
  input  logic [7:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~rw_en),
    .web0   (~rw_we),
    .wmask0 (rw_wstrb),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
