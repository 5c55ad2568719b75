// ============================================================================
// dfts_whitebox_xbar_registers.sv  Gated registers of the crossbar
// ============================================================================

module dfts_whitebox_xbar_registers (
  input logic         clk,

  // mapper request
  input logic         map_rd_en,
  input logic [10:0]  map_request_next,
  input logic [10:0]  map_request,

  // input unit request
  input logic [1:0]   in_wr_en,
  input logic [86:0]  load_request_next,
  input logic [86:0]  load_request,

  // read tags, stage 1 first in tag_stages
  input logic [8:0]   tag_next,
  input logic [3:1]   tag_valid,
  input logic [26:0]  tag_stages,

  // lane registers
  input logic [132:0] lane_next,
  input logic [132:0] lane_registers,

  // mapper data
  input logic         lane_mapper,
  input logic [127:0] lane_data,
  input logic [127:0] map_rd_data
);

  import dfts_whitebox_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    xbar_registers++;
  end

  // transport registers
  dfts_whitebox_shadow #(.WIDTH(11), .NAME("map_req_bank and map_req_word")) map_request_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (map_rd_en),
    .data     (map_request_next),
    .register (map_request)
  );

  dfts_whitebox_shadow #(.WIDTH(87), .NAME("load_req_set, load_req_bank, load_req_word and load_req_data"))
    load_request_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (|in_wr_en),
    .data     (load_request_next),
    .register (load_request)
  );

  // lane registers
  dfts_whitebox_shadow #(.WIDTH(133), .NAME("lane_radix, lane_cycle and lane_data")) lane_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (tag_valid[3]),
    .data     (lane_next),
    .register (lane_registers)
  );

  // mapper data
  dfts_whitebox_shadow #(.WIDTH(128), .NAME("map_rd_data")) map_data_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (lane_mapper),
    .data     (lane_data),
    .register (map_rd_data)
  );

  // Tag stages
  // The stages load at every edge that their gate passes and are read only
  // while valid, so the ungated copy loads at every edge and each stage is
  // compared only while its valid flag is set.
  logic [8:0] tag_shadow [1:3];
  logic [8:0] tag_real   [1:3];

  assign tag_real[1] = tag_stages[26:18];
  assign tag_real[2] = tag_stages[17:9];
  assign tag_real[3] = tag_stages[8:0];

  always @(posedge clk) begin
    tag_shadow[1] <= tag_next;
    tag_shadow[2] <= tag_shadow[1];
    tag_shadow[3] <= tag_shadow[2];
  end

  always @(negedge clk) begin
    if (checks_on) begin
      for (int stage = 1; stage <= 3; stage++) begin
        if (tag_valid[stage] === 1'b1) begin
          group_checks[GROUP_XBAR_TAG_1 + stage - 1]++;
          if (tag_real[stage] !== tag_shadow[stage])
            report_repeated($sformatf("tag stage %0d", stage),
                            $sformatf("%s: tag stage %0d holds %h while valid, where an ungated stage gives %h",
                                      name, stage, tag_real[stage], tag_shadow[stage]));
        end
      end
    end
  end

  // group loads
  always @(posedge clk) begin
    if (checks_on) begin
      group_checks[GROUP_XBAR_MAP_REQUEST]  += int'(map_rd_en === 1'b1);
      group_checks[GROUP_XBAR_LOAD_REQUEST] += int'(|in_wr_en === 1'b1);
      group_checks[GROUP_XBAR_LANE]         += int'(tag_valid[3] === 1'b1);
      group_checks[GROUP_XBAR_MAP_DATA]     += int'(lane_mapper === 1'b1);
    end
  end

endmodule
