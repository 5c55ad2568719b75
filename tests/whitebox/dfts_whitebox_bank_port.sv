// ============================================================================
// dfts_whitebox_bank_port.sv  Gated registers of one bank port
// ============================================================================

module dfts_whitebox_bank_port (
  input logic        clk,
  input logic        rd_en,
  input logic [8:0]  rd_word,
  input logic [8:0]  ram_rd_addr,
  input logic        wr_en,
  input logic [8:0]  wr_word,
  input logic [31:0] wr_data,
  input logic [8:0]  ram_wr_addr,
  input logic [31:0] ram_wr_data,
  input logic        read_issued,
  input logic [31:0] ram_rd_data,
  input logic [31:0] rd_data
);

  import dfts_whitebox_pkg::*;

  initial port_registers++;

  // read address
  dfts_whitebox_shadow #(.WIDTH(9), .NAME("ram_rd_addr")) read_address (
    .core_clk (clk),
    .clk      (clk),
    .load     (rd_en),
    .data     (rd_word),
    .register (ram_rd_addr)
  );

  // write address and data
  dfts_whitebox_shadow #(.WIDTH(9), .NAME("ram_wr_addr")) write_address (
    .core_clk (clk),
    .clk      (clk),
    .load     (wr_en),
    .data     (wr_word),
    .register (ram_wr_addr)
  );

  dfts_whitebox_shadow #(.WIDTH(32), .NAME("ram_wr_data")) write_data (
    .core_clk (clk),
    .clk      (clk),
    .load     (wr_en),
    .data     (wr_data),
    .register (ram_wr_data)
  );

  // read capture
  dfts_whitebox_shadow #(.WIDTH(32), .NAME("rd_data")) read_capture (
    .core_clk (clk),
    .clk      (clk),
    .load     (read_issued),
    .data     (ram_rd_data),
    .register (rd_data)
  );

  // group loads
  always @(posedge clk) begin
    if (checks_on) begin
      group_checks[GROUP_PORT_READ]    += int'(rd_en === 1'b1);
      group_checks[GROUP_PORT_WRITE]   += int'(wr_en === 1'b1);
      group_checks[GROUP_PORT_CAPTURE] += int'(read_issued === 1'b1);
    end
  end

endmodule
