// ============================================================================
// dfts_whitebox_map_port.sv  Gated registers of map port 0
// ============================================================================

module dfts_whitebox_map_port (
  input logic        clk,
  input logic        start,
  input logic [44:0] request_next,
  input logic [44:0] request,
  input logic        issued,
  input logic        ram_we,
  input logic [31:0] ram_rdata,
  input logic [31:0] map_rdata
);

  import dfts_whitebox_pkg::*;

  initial map_port_registers++;

  // request
  dfts_whitebox_shadow #(.WIDTH(45), .NAME("ram_we, ram_wstrb, ram_addr and ram_wdata")) request_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (start),
    .data     (request_next),
    .register (request)
  );

  // read data
  dfts_whitebox_shadow #(.WIDTH(32), .NAME("map_rdata")) read_data_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (issued && !ram_we),
    .data     (ram_rdata),
    .register (map_rdata)
  );

  // group loads
  always @(posedge clk) begin
    if (checks_on) begin
      group_checks[GROUP_MAP_PORT_REQUEST]   += int'(start === 1'b1);
      group_checks[GROUP_MAP_PORT_READ_DATA] += int'((issued && !ram_we) === 1'b1);
    end
  end

endmodule
