// ============================================================================
// dfts_sram_512x32.sv  Bank RAM, one write and one read port
// ============================================================================

module dfts_sram_512x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic wr_trail;
  logic rd_trail;
  logic wr_clock_enable;
  logic rd_clock_enable;
  logic wr_clk;
  logic rd_clk;

  // ==========================================================================
  // Port clock gates
  // ==========================================================================

  // A port's clock runs in each cycle that selects it and in the cycle after,
  // so that the macro registers its deselect and turns the word line off
  // before the clock stops low. The trail flops have no reset, so that a reset
  // which cuts an access still gives it its trailing edge. Reset keeps both
  // clocks running, which clears the macro's own select after power-up.
  always_ff @(posedge clk) begin
    wr_trail <= wr_en;
    rd_trail <= rd_en;
  end

  assign wr_clock_enable = rst | wr_en | wr_trail;
  assign rd_clock_enable = rst | rd_en | rd_trail;

  dfts_clock_gate u_wr_clock_gate (
    .clk         (clk),
    .enable      (wr_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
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

  // Port 0 only writes. web0 is tied low and csb0 alone selects a write.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
