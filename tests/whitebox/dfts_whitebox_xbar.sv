// ============================================================================
// dfts_whitebox_xbar.sv  Crossbar pipeline flags in reset and idle
// ============================================================================

module dfts_whitebox_xbar (
  input logic       clk,
  input logic       map_request,
  input logic [1:0] load_request,
  input logic [2:0] read_tags,
  input logic       lane_valid,
  input logic       lane_mapper,
  input logic       map_valid
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  logic [8:0] flags;

  initial crossbars++;

  assign flags = {map_request, load_request, read_tags, lane_valid, lane_mapper, map_valid};

  always @(negedge clk) begin
    if (checks_on && (core_reset || state_idle) && flags !== 9'b0)
      report_error($sformatf("%m: flags %b set %s (order as in the port list)",
                             flags, phase_name()));
  end

endmodule
