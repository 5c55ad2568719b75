// ============================================================================
// dfts_xbar.sv  Bank read and write crossbars with transport registers
// ============================================================================

module dfts_xbar
  import dfts_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // set roles
  input  logic               load_set,
  input  logic               run_set,

  // engine reads, lane addresses in cycle t-2
  input  logic               eng_rd_valid,
  input  logic [1:0]         eng_rd_bank,
  input  logic [35:0]        eng_rd_word,
  input  logic [1:0]         eng_rd_radix,
  input  logic [2:0]         eng_rd_cycle,

  // engine lanes in cycle t+2
  output logic               lane_valid,
  output logic [1:0]         lane_radix,
  output logic [2:0]         lane_cycle,
  output logic [127:0]       lane_data,

  // engine writes, one cycle ahead of the bank port
  input  logic               eng_wr_valid,
  input  logic [1:0]         eng_wr_bank,
  input  logic [35:0]        eng_wr_word,
  input  logic               eng_wr_data_valid,
  input  logic [127:0]       eng_wr_data,

  // input unit writes
  input  logic [1:0]         in_wr_en,
  input  logic [1:0][1:0]    in_wr_bank,
  input  logic [1:0][8:0]    in_wr_word,
  input  logic [1:0][31:0]   in_wr_data,

  // mapper reads
  input  logic               map_rd_en,
  input  logic [1:0]         map_rd_bank,
  input  logic [8:0]         map_rd_word,
  output logic               map_rd_valid,
  output logic [127:0]       map_rd_data,

  // bank ports, set 0 in banks 0 to 3 and set 1 in banks 4 to 7
  output logic [7:0]         bank_rd_en,
  output logic [7:0][8:0]    bank_rd_word,
  input  logic [7:0][31:0]   bank_rd_data,
  output logic [7:0]         bank_wr_en,
  output logic [7:0][8:0]    bank_wr_word,
  output logic [7:0][31:0]   bank_wr_data
);

  localparam int BANKS = SETS * LANES;

  logic map_request_clk;
  logic load_request_clk;
  logic tag_clk;
  logic lane_clk;
  logic map_data_clk;

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  logic              map_req_valid;
  logic [1:0]        map_req_bank;
  logic [8:0]        map_req_word;
  logic [1:0]        load_req_en;
  logic              load_req_set;
  logic [1:0][1:0]   load_req_bank;
  logic [1:0][8:0]   load_req_word;
  logic [1:0][31:0]  load_req_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_req_valid <= 1'b0;
      load_req_en   <= 2'b00;
    end else begin
      map_req_valid <= map_rd_en;
      load_req_en   <= in_wr_en;
    end
  end

  // The load enables stay on the registers behind each clock gate, so a gate
  // that opens too often changes no state.
  dfts_clock_gate u_map_request_clock_gate (
    .clk         (clk),
    .enable      (map_rd_en),
    .test_enable (scan_en),
    .gated_clk   (map_request_clk)
  );

  dfts_clock_gate u_load_request_clock_gate (
    .clk         (clk),
    .enable      (|in_wr_en),
    .test_enable (scan_en),
    .gated_clk   (load_request_clk)
  );

  always_ff @(posedge map_request_clk) begin
    if (map_rd_en) begin
      map_req_bank <= map_rd_bank;
      map_req_word <= map_rd_word;
    end
  end

  always_ff @(posedge load_request_clk) begin
    if (|in_wr_en) begin
      load_req_set  <= load_set;
      load_req_bank <= in_wr_bank;
      load_req_word <= in_wr_word;
      load_req_data <= in_wr_data;
    end
  end

  // ==========================================================================
  // Read address crossbar
  // ==========================================================================

  logic             read_valid;
  logic [1:0]       read_rotate;
  logic [3:0][8:0]  read_word;
  logic [1:0]       read_lane [0:BANKS-1];

  always_comb begin
    read_valid  = eng_rd_valid || map_req_valid;
    read_rotate = eng_rd_valid ? eng_rd_bank : map_req_bank;
    for (int lane = 0; lane < LANES; lane++) begin
      read_word[lane] = eng_rd_valid ? eng_rd_word[9*lane +: 9] : map_req_word;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_lane[bank]    = 2'(bank) - read_rotate;
      bank_rd_en[bank]   = read_valid && (bank / LANES == int'(run_set));
      bank_rd_word[bank] = read_word[read_lane[bank]];
    end
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Stage k holds, in cycle t+k-2, the tag of the read that the macro
  // registers at edge t. Stage 3 selects the captured data for edge t+2.
  typedef struct packed {
    logic       mapper;
    logic       set;
    logic [1:0] rotate;
    logic [1:0] radix;
    logic [2:0] cycle;
  } read_tag_t;

  logic      tag_valid [1:3];
  read_tag_t read_tag  [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else begin
      tag_valid[1] <= read_valid;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  // A stage loads in every cycle that its clock runs. The gate runs it while
  // a valid tag enters or moves, and a stage is read only while it is valid.
  dfts_clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (read_valid | tag_valid[1] | tag_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    read_tag[1].mapper <= !eng_rd_valid;
    read_tag[1].set    <= run_set;
    read_tag[1].rotate <= read_rotate;
    read_tag[1].radix  <= eng_rd_radix;
    read_tag[1].cycle  <= eng_rd_cycle;
    read_tag[2]        <= read_tag[1];
    read_tag[3]        <= read_tag[2];
  end

  // ==========================================================================
  // Read data crossbar and lane registers
  // ==========================================================================

  logic [3:0][31:0] set_data;
  logic [1:0]       lane_bank [0:LANES-1];
  logic             lane_mapper;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      set_data[bank] = read_tag[3].set ? bank_rd_data[LANES + bank] : bank_rd_data[bank];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = 2'(lane) + read_tag[3].rotate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid  <= 1'b0;
      lane_mapper <= 1'b0;
    end else begin
      lane_valid  <= tag_valid[3] && !read_tag[3].mapper;
      lane_mapper <= tag_valid[3] && read_tag[3].mapper;
    end
  end

  dfts_clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (tag_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (tag_valid[3]) begin
      lane_radix <= read_tag[3].radix;
      lane_cycle <= read_tag[3].cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[32*lane +: 32] <= set_data[lane_bank[lane]];
      end
    end
  end

  // Mapper transport, one cycle after the lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      map_rd_valid <= 1'b0;
    end else begin
      map_rd_valid <= lane_mapper;
    end
  end

  dfts_clock_gate u_map_data_clock_gate (
    .clk         (clk),
    .enable      (lane_mapper),
    .test_enable (scan_en),
    .gated_clk   (map_data_clk)
  );

  always_ff @(posedge map_data_clk) begin
    if (lane_mapper) begin
      map_rd_data <= lane_data;
    end
  end

  // ==========================================================================
  // Write crossbar
  // ==========================================================================

  logic [3:0]       load_hit [0:1];
  logic [3:0][8:0]  write_word;
  logic [3:0][31:0] write_data;
  logic [1:0]       write_lane [0:LANES-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_word[lane] = eng_wr_word[9*lane +: 9];
      write_data[lane] = eng_wr_data[32*lane +: 32];
    end
    for (int bank = 0; bank < LANES; bank++) begin
      write_lane[bank] = 2'(bank) - eng_wr_bank;
    end
    for (int bank = 0; bank < LANES; bank++) begin
      for (int request = 0; request < 2; request++) begin
        load_hit[request][bank] = load_req_en[request] && (load_req_bank[request] == 2'(bank));
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wr_en[bank]   = 1'b0;
      bank_wr_word[bank] = write_word[write_lane[bank % LANES]];
      bank_wr_data[bank] = write_data[write_lane[bank % LANES]];
      if (bank / LANES == int'(run_set) && eng_wr_valid) begin
        bank_wr_en[bank] = 1'b1;
      end
      if (bank / LANES == int'(load_req_set)) begin
        for (int request = 0; request < 2; request++) begin
          if (load_hit[request][bank % LANES]) begin
            bank_wr_en[bank]   = 1'b1;
            bank_wr_word[bank] = load_req_word[request];
            bank_wr_data[bank] = load_req_data[request];
          end
        end
      end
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

  engine_and_mapper_read : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(eng_rd_valid && map_req_valid)
  );

  write_address_with_data : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    eng_wr_valid == eng_wr_data_valid
  );

  mapper_read_during_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(map_req_valid && eng_wr_valid)
  );

  input_pair_same_bank : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    &load_req_en |-> load_req_bank[0] != load_req_bank[1]
  );

  engine_and_input_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(eng_wr_valid && |load_req_en && load_req_set == run_set)
  );

`endif

endmodule
