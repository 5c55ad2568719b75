// ============================================================================
// mapper_tb.sv  Mapper and output unit against the reference model
// ============================================================================

module mapper_tb;
  import dfts_pkg::*;
  import dfts_tables_pkg::*;

  localparam int SET_WORDS   = 512;
  localparam int BLOCKS      = 100;
  localparam int BEATS       = 300;
  localparam int CONFIG_SIZE = 6 + 12 + BLOCKS;
  localparam int MAX_ERRORS  = 20;

  // Edges from a read request to the macro read, and from the macro read to
  // the output transfer with the sink ready.
  localparam int REQUEST_TO_READ = 3;
  localparam int READ_TO_OUTPUT  = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic         drain_start = 1'b0;
  desc_t        drain_desc  = '0;
  logic         drain_done;
  logic         m_rd_en;
  logic [7:0]   m_rd_addr;
  logic [31:0]  m_rd_data;
  logic         rd_en;
  logic [8:0]   rd_word;
  logic [1:0]   rd_bank;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sos;
  logic         beat_eos;
  logic         credit;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_sos;
  logic         out_eos;
  logic         ev_done;

  dfts_mapper u_mapper (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .drain_start (drain_start),
    .drain_desc  (drain_desc),
    .drain_done  (drain_done),
    .m_rd_en     (m_rd_en),
    .m_rd_addr   (m_rd_addr),
    .m_rd_data   (m_rd_data),
    .rd_en       (rd_en),
    .rd_word     (rd_word),
    .rd_bank     (rd_bank),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_sos    (beat_sos),
    .beat_eos    (beat_eos),
    .credit      (credit)
  );

  dfts_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sos   (beat_sos),
    .beat_eos   (beat_eos),
    .credit     (credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sos    (out_sos),
    .out_eos    (out_eos),
    .ev_done    (ev_done)
  );

  // ==========================================================================
  // Bank set and crossbar
  // ==========================================================================

  // Stages 0 to 4 carry the request to the macro and back, stage 5 is the
  // transport register in front of the mapper.
  logic [31:0] bank_memory [0:4*SET_WORDS-1];
  logic [5:0]  read_stage;
  logic [8:0]  read_word   [0:4];
  logic [1:0]  read_bank   [0:4];
  logic [1:0]  lane_bank;

  always @(posedge clk) begin
    if (rst) begin
      read_stage <= 6'd0;
    end else begin
      read_stage <= {read_stage[4:0], rd_en};
    end
    read_word[0] <= rd_word;
    read_bank[0] <= rd_bank;
    for (int s = 1; s < 5; s++) begin
      read_word[s] <= read_word[s-1];
      read_bank[s] <= read_bank[s-1];
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank = read_bank[4] + 2'(lane);
      if (read_stage[4]) begin
        rd_data[32*lane +: 32] <= bank_memory[SET_WORDS * int'(lane_bank) + int'(read_word[4])];
      end else begin
        rd_data[32*lane +: 32] <= $urandom();
      end
    end
  end

  assign rd_valid = read_stage[5];

  // ==========================================================================
  // Map RAM port 1
  // ==========================================================================

  // Read data appears after the falling edge and is garbage otherwise, so a
  // capture at the wrong edge shows.
  logic [31:0] map_memory [0:255];
  logic        map_read;
  logic [7:0]  map_address;

  always @(posedge clk) begin
    map_read    <= m_rd_en;
    map_address <= m_rd_addr;
  end

  always @(negedge clk) begin
    m_rd_data <= map_read ? map_memory[map_address] : $urandom();
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int           errors = 0;
  int           checks = 0;
  longint       cycle  = 0;
  logic [127:0] expect_beats [$];
  int           beat_index = 0;
  int           stall      = 0;
  logic         last_take  = 1'b0;
  logic         last_eos   = 1'b0;
  logic         stalled    = 1'b0;
  logic [129:0] stalled_beat;
  longint       first_request = -1;
  longint       first_transfer = -1;
  int           requests = 0;
  int           returns = 0;
  int           map_reads = 0;
  logic         case_page = 1'b0;

  // Stimulus changes one time unit after the edge. Verilator lets flops on a
  // gated clock see values that an initial block assigns at the edge itself.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (out_valid) begin
        fail("out_valid during reset");
      end
      last_take <= 1'b0;
      last_eos  <= 1'b0;
      stalled   <= 1'b0;
    end else begin
      // credit and event one cycle after the transfer
      checks++;
      if (credit !== last_take) begin
        fail($sformatf("credit %b, transfer %b one cycle before", credit, last_take));
      end
      if (ev_done !== (last_take & last_eos)) begin
        fail($sformatf("ev_done %b, out_eos transfer %b one cycle before", ev_done, last_take & last_eos));
      end

      // held beat
      if (stalled && (!out_valid || {out_data, out_sos, out_eos} !== stalled_beat)) begin
        fail("beat changed while stalled");
      end

      if (out_valid && out_ready) begin
        checks++;
        if (first_transfer < 0) begin
          first_transfer = cycle;
        end
        if (expect_beats.size() == 0) begin
          fail("beat without an expected beat");
        end else begin
          if (out_data !== expect_beats[0]) begin
            fail($sformatf("beat %0d: %h, expected %h", beat_index, out_data, expect_beats[0]));
          end
          void'(expect_beats.pop_front());
        end
        if (out_sos !== (beat_index == 0) || out_eos !== (beat_index == BEATS - 1)) begin
          fail($sformatf("beat %0d: sos %b eos %b", beat_index, out_sos, out_eos));
        end
        beat_index = (beat_index == BEATS - 1) ? 0 : beat_index + 1;
      end
      last_take    <= out_valid & out_ready;
      last_eos     <= out_eos;
      stalled      <= out_valid & ~out_ready;
      stalled_beat <= {out_data, out_sos, out_eos};

      // requests of the current symbol
      if (rd_en) begin
        requests++;
        if (first_request < 0) begin
          first_request = cycle;
        end
      end
      if (rd_valid) begin
        returns++;
      end
      if (m_rd_en) begin
        map_reads++;
        if (m_rd_addr[7] !== case_page) begin
          fail($sformatf("map read of page %b", m_rd_addr[7]));
        end
      end
    end

    out_ready <= ($urandom_range(999) >= stall);
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0]  config_words [0:CONFIG_SIZE-1];
  logic [127:0] case_beats   [0:BEATS-1];
  string        vectors;

  function automatic desc_t case_desc();
    desc_t desc;
    desc       = '0;
    desc.n_rb  = config_words[0][6:0];
    desc.zero  = config_words[1][0];
    desc.page  = config_words[2][0];
    desc.gain0 = config_words[3][15:0];
    desc.gain1 = config_words[4][15:0];
    for (int i = 0; i < 12; i++) begin
      desc.taper[16*i +: 16] = config_words[6 + i][15:0];
    end
    desc.plan  = plan_lookup(desc.n_rb);
    return desc;
  endfunction

  function automatic int expected_reads();
    int blocks;
    if (config_words[1][0]) begin
      return 0;
    end
    blocks = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      blocks += int'(config_words[18 + b][0]);
    end
    return 3 * ((blocks < int'(config_words[0])) ? blocks : int'(config_words[0]));
  endfunction

  // Loads a case and starts its drain. The next case may start while the
  // beats of this one are still in the output unit.
  task automatic start_case(input string name, output int reads);
    desc_t desc;
    $readmemh({vectors, "/mapper_", name, ".cfg.hex"}, config_words);
    $readmemh({vectors, "/mapper_", name, ".mem.hex"}, bank_memory);
    $readmemh({vectors, "/mapper_", name, ".out.hex"}, case_beats);
    desc  = case_desc();
    reads = expected_reads();
    for (int b = 0; b < 256; b++) begin
      map_memory[b] = $urandom();
    end
    for (int b = 0; b < BLOCKS; b++) begin
      map_memory[128 * int'(desc.page) + b] = config_words[18 + b];
    end
    for (int b = 0; b < BEATS; b++) begin
      expect_beats.push_back(case_beats[b]);
    end

    stall          = int'(config_words[5]);
    case_page      = desc.page;
    requests       = 0;
    returns        = 0;
    map_reads      = 0;
    first_request  = -1;
    first_transfer = -1;
    drain_desc     = desc;
    drain_start    = 1'b1;
    step();
    drain_start    = 1'b0;
  endtask

  // drain_done comes with the last returned read, which the scoreboard
  // counts at the next edge.
  task automatic finish_case(input string name, input int reads, input bit check_latency);
    int distance;
    while (drain_done !== 1'b1) begin
      step();
    end
    step();
    checks++;
    if (requests != reads || returns != reads) begin
      fail($sformatf("%s: %0d requests and %0d returns, expected %0d", name, requests, returns, reads));
    end
    if (map_reads != (drain_desc.zero ? 0 : BLOCKS)) begin
      fail($sformatf("%s: %0d map reads", name, map_reads));
    end

    if (check_latency) begin
      while (first_transfer < 0) begin
        step();
      end
      checks++;
      distance = int'(first_transfer - (first_request + REQUEST_TO_READ - 1));
      if (distance != READ_TO_OUTPUT) begin
        fail($sformatf("%s: %0d edges from the first bank read to the first transfer", name, distance));
      end
      $display("%s: first bank read to first output transfer %0d edges", name, distance);
    end
    $display("%s: %0d reads", name, reads);
  endtask

  task automatic run_case(input string name, input bit check_latency);
    int reads;
    start_case(name, reads);
    finish_case(name, reads, check_latency);
  endtask

  task automatic wait_empty();
    int quiet;
    quiet = 0;
    while (expect_beats.size() != 0 && quiet < 20000) begin
      step();
      quiet++;
    end
    if (expect_beats.size() != 0) begin
      fail($sformatf("%0d beats never came", expect_beats.size()));
    end
  endtask

  task automatic reset_core(input int length);
    rst = 1'b1;
    repeat (length) step();
    expect_beats.delete();
    beat_index = 0;
    rst = 1'b0;
  endtask

  initial begin
    int    list;
    int    reads;
    string name;
    string names [$];

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    list = $fopen({vectors, "/mapper_cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "cannot open %s/mapper_cases.txt", vectors);
    end
    while ($fscanf(list, "%s", name) == 1) begin
      names.push_back(name);
    end
    $fclose(list);
    if (names.size() == 0) begin
      $fatal(1, "no mapper cases");
    end

    reset_core(4);
    repeat (3) step();

    // every case, back to back
    foreach (names[i]) begin
      run_case(names[i], 1'b0);
    end
    wait_empty();

    // latency with the sink ready and the output unit empty
    run_case("band_edges", 1'b1);
    wait_empty();

    // core reset in mid-drain, then a drain in the first cycle after it
    start_case("size_100", reads);
    repeat (150) step();
    reset_core(4);
    run_case("band_edges", 1'b1);
    wait_empty();
    repeat (20) step();

    if (errors != 0) begin
      $fatal(1, "mapper_tb: %0d errors in %0d checks", errors, checks);
    end
    $display("mapper_tb: %0d checks passed", checks);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "mapper_tb: time-out");
  end

endmodule
