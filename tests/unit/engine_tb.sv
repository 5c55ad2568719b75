// ============================================================================
// engine_tb.sv  Engine testbench over every transform size
// ============================================================================

`timescale 1ns / 1ps

module engine_tb;

  import dfts_pkg::*;
  import dfts_tables_pkg::*;

  localparam realtime PERIOD        = 12.5ns;
  localparam int      SIZES         = 34;
  localparam int      MAX_POINTS    = 1200;
  localparam int      MAX_READS     = 2048;
  localparam int      TIMEOUT       = 20000;
  localparam int      LATENCY_LIMIT = 1560;

  // The mapper's first read request follows drain_start by four edges, and
  // its output beat is transferred seven edges after the macro read.
  localparam int MAPPER_SETUP     = 4;
  localparam int MAPPER_TO_OUTPUT = 7;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic              symbol_accept = 1'b0;
  logic              load_free;
  logic              load_done = 1'b0;
  desc_t             load_desc = '0;
  logic              load_set;
  logic              run_set;
  logic              engine_enable;
  logic              engine_clk;
  logic              read_start;
  logic              phase_start;
  logic              write_start;
  logic [2:0]        pass_index;
  logic [2:0]        pass_lane_digit;
  logic [2:0]        pass_count;
  logic [11:0]       pass_radix;
  logic [8:0]        pass_span;
  logic [8:0]        pass_span_group;
  logic [8:0]        pass_span_lane;
  logic [31:0]       pass_step;
  logic              drain_start;
  desc_t             drain_desc;
  logic              drain_done = 1'b0;
  logic              ev_done = 1'b0;
  logic [4:0]        evt_req;
  logic [4:0]        evt_ack = '0;
  logic [3:0]        status;
  logic              cur_page;

  logic              rd_addr_valid;
  logic [1:0]        rd_addr_bank;
  logic [35:0]       rd_addr_word;
  logic [1:0]        rd_addr_radix;
  logic [2:0]        rd_addr_cycle;
  logic              phase_valid;
  logic [63:0]       phase;
  logic              wr_addr_valid;
  logic [1:0]        wr_addr_bank;
  logic [35:0]       wr_addr_word;

  logic              lane_valid;
  logic [1:0]        lane_radix;
  logic [2:0]        lane_cycle;
  logic [127:0]      lane_data;
  logic              u_valid;
  logic [127:0]      u_data;
  logic [47:0]       twiddle_cos;
  logic [47:0]       twiddle_sin;
  logic [3:0]        twiddle_one;
  logic              product_valid;
  logic [127:0]      product_data;

  logic [1:0]        in_wr_en = '0;
  logic [1:0][1:0]   in_wr_bank = '0;
  logic [1:0][8:0]   in_wr_word = '0;
  logic [1:0][31:0]  in_wr_data = '0;
  logic              map_rd_en = 1'b0;
  logic [1:0]        map_rd_bank = '0;
  logic [8:0]        map_rd_word = '0;
  logic              map_rd_valid;
  logic [127:0]      map_rd_data;

  logic [7:0]        bank_rd_en;
  logic [7:0][8:0]   bank_rd_word;
  logic [7:0][31:0]  bank_rd_data;
  logic [7:0]        bank_wr_en;
  logic [7:0][8:0]   bank_wr_word;
  logic [7:0][31:0]  bank_wr_data;
  logic [7:0]        ram_rd_en;
  logic [7:0][8:0]   ram_rd_addr;
  logic [7:0][31:0]  ram_rd_data;
  logic [7:0]        ram_wr_en;
  logic [7:0][8:0]   ram_wr_addr;
  logic [7:0][31:0]  ram_wr_data;

  // acknowledge as the register file would
  always @(posedge clk) begin
    evt_ack <= evt_req;
  end

  dfts_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .axi_rst         (rst),
    .scan_en         (1'b0),
    .symbol_accept   (symbol_accept),
    .load_free       (load_free),
    .load_done       (load_done),
    .load_desc       (load_desc),
    .flip            (1'b0),
    .cur_page        (cur_page),
    .ev_len_err      (1'b0),
    .ev_size_err     (1'b0),
    .ev_marker_err   (1'b0),
    .load_set        (load_set),
    .run_set         (run_set),
    .engine_enable   (engine_enable),
    .read_start      (read_start),
    .phase_start     (phase_start),
    .write_start     (write_start),
    .pass_index      (pass_index),
    .pass_lane_digit (pass_lane_digit),
    .pass_count      (pass_count),
    .pass_radix      (pass_radix),
    .pass_span       (pass_span),
    .pass_span_group (pass_span_group),
    .pass_span_lane  (pass_span_lane),
    .pass_step       (pass_step),
    .drain_start     (drain_start),
    .drain_desc      (drain_desc),
    .drain_done      (drain_done),
    .ev_done         (ev_done),
    .status          (status),
    .evt_req         (evt_req),
    .evt_ack         (evt_ack)
  );

  dfts_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  dfts_agu u_agu_read (
    .clk              (engine_clk),
    .rst              (rst),
    .start            (read_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (rd_addr_valid),
    .addr_bank        (rd_addr_bank),
    .addr_word        (rd_addr_word),
    .addr_radix       (rd_addr_radix),
    .addr_cycle       (rd_addr_cycle),
    .phase_valid      (),
    .phase            ()
  );

  dfts_agu u_agu_phase (
    .clk              (engine_clk),
    .rst              (rst),
    .start            (phase_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (),
    .addr_bank        (),
    .addr_word        (),
    .addr_radix       (),
    .addr_cycle       (),
    .phase_valid      (phase_valid),
    .phase            (phase)
  );

  dfts_agu u_agu_write (
    .clk              (engine_clk),
    .rst              (rst),
    .start            (write_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (wr_addr_valid),
    .addr_bank        (wr_addr_bank),
    .addr_word        (wr_addr_word),
    .addr_radix       (),
    .addr_cycle       (),
    .phase_valid      (),
    .phase            ()
  );

  dfts_xbar u_xbar (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .load_set          (load_set),
    .run_set           (run_set),
    .eng_rd_valid      (rd_addr_valid),
    .eng_rd_bank       (rd_addr_bank),
    .eng_rd_word       (rd_addr_word),
    .eng_rd_radix      (rd_addr_radix),
    .eng_rd_cycle      (rd_addr_cycle),
    .lane_valid        (lane_valid),
    .lane_radix        (lane_radix),
    .lane_cycle        (lane_cycle),
    .lane_data         (lane_data),
    .eng_wr_valid      (wr_addr_valid),
    .eng_wr_bank       (wr_addr_bank),
    .eng_wr_word       (wr_addr_word),
    .eng_wr_data_valid (product_valid),
    .eng_wr_data       (product_data),
    .in_wr_en          (in_wr_en),
    .in_wr_bank        (in_wr_bank),
    .in_wr_word        (in_wr_word),
    .in_wr_data        (in_wr_data),
    .map_rd_en         (map_rd_en),
    .map_rd_bank       (map_rd_bank),
    .map_rd_word       (map_rd_word),
    .map_rd_valid      (map_rd_valid),
    .map_rd_data       (map_rd_data),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_word      (bank_rd_word),
    .bank_rd_data      (bank_rd_data),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_word      (bank_wr_word),
    .bank_wr_data      (bank_wr_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    dfts_bank_port u_port (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .rd_en       (bank_rd_en[bank]),
      .rd_word     (bank_rd_word[bank]),
      .rd_data     (bank_rd_data[bank]),
      .wr_en       (bank_wr_en[bank]),
      .wr_word     (bank_wr_word[bank]),
      .wr_data     (bank_wr_data[bank]),
      .ram_rd_en   (ram_rd_en[bank]),
      .ram_rd_addr (ram_rd_addr[bank]),
      .ram_rd_data (ram_rd_data[bank]),
      .ram_wr_en   (ram_wr_en[bank]),
      .ram_wr_addr (ram_wr_addr[bank]),
      .ram_wr_data (ram_wr_data[bank])
    );

    dfts_sram_512x32 u_bank (
      .clk     (clk),
      .wr_en   (ram_wr_en[bank]),
      .wr_addr (ram_wr_addr[bank]),
      .wr_data (ram_wr_data[bank]),
      .rd_en   (ram_rd_en[bank]),
      .rd_addr (ram_rd_addr[bank]),
      .rd_data (ram_rd_data[bank])
    );
  end

  dfts_butterfly u_butterfly (
    .clk       (engine_clk),
    .rst       (rst),
    .in_valid  (lane_valid),
    .in_radix  (lane_radix),
    .in_cycle  (lane_cycle),
    .in_data   (lane_data),
    .out_valid (u_valid),
    .out_data  (u_data)
  );

  dfts_twiddle u_twiddle (
    .clk      (engine_clk),
    .in_valid (phase_valid),
    .in_phase (phase),
    .out_cos  (twiddle_cos),
    .out_sin  (twiddle_sin),
    .out_one  (twiddle_one)
  );

  dfts_twiddle_mult u_twiddle_mult (
    .clk       (engine_clk),
    .rst       (rst),
    .in_valid  (u_valid),
    .in_data   (u_data),
    .in_cos    (twiddle_cos),
    .in_sin    (twiddle_sin),
    .in_one    (twiddle_one),
    .out_valid (product_valid),
    .out_data  (product_data)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [39:0] size_table [0:SIZES-1];
  int          failures = 0;
  int          checks = 0;

  function automatic int size_rb(int index);
    return int'(size_table[index][39:32]);
  endfunction

  function automatic int size_reads(int index);
    return int'(size_table[index][31:16]);
  endfunction

  function automatic int size_schedule(int index);
    return int'(size_table[index][15:0]);
  endfunction

  function automatic string vector_file(string kind, int n_rb);
    return $sformatf("%s/%s_%0d.hex", vector_dir, kind, n_rb);
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Symbol queue between the loader and the monitors
  // ==========================================================================

  // The engine and the drain see symbols in load order, so the monitors
  // follow the same list.
  int symbol_rb [$];
  int symbol_done_edge [$];
  int symbol_wait [$];

  // ==========================================================================
  // Loader (input unit side)
  // ==========================================================================

  task automatic load_symbol(int n_rb, bit wait_idle);
    logic [47:0] load_mem [0:MAX_POINTS-1];
    int          points;

    points = 12 * n_rb;
    $readmemh(vector_file("load", n_rb), load_mem, 0, points - 1);

    // Requests change at falling edges, so they look like registers loaded at
    // the rising edge before.
    @(negedge clk);
    while (!load_free || (wait_idle && (u_ctrl.run_state != 2'd0 || u_ctrl.loaded))) begin
      @(negedge clk);
    end

    for (int pair = 0; pair < points / 2; pair++) begin
      symbol_accept = (pair == 0);
      in_wr_en = 2'b11;
      for (int half = 0; half < 2; half++) begin
        in_wr_bank[half] = load_mem[2*pair + half][45:44];
        in_wr_word[half] = load_mem[2*pair + half][40:32];
        in_wr_data[half] = load_mem[2*pair + half][31:0];
      end
      if (pair == points / 2 - 1) begin
        load_done      = 1'b1;
        load_desc      = '0;
        load_desc.n_rb = 7'(n_rb);
        load_desc.plan = plan_lookup(7'(n_rb));
        symbol_wait.push_back(int'(!wait_idle));
        symbol_done_edge.push_back(cycle);
      end
      @(negedge clk);
    end
    in_wr_en      = 2'b00;
    load_done     = 1'b0;
    symbol_accept = 1'b0;
  endtask

  // ==========================================================================
  // Read order and phase monitors
  // ==========================================================================

  logic [51:0] order_mem [0:MAX_READS-1];
  logic [63:0] phase_mem [0:MAX_READS-1];
  int          order_count = 0;
  int          phase_count = 0;
  int          first_read_edge = -1;
  int          last_write_edge = -1;

  always @(negedge clk) begin
    if (!rst && read_start && pass_index == 3'd0) begin
      $readmemh(vector_file("order", int'(drain_desc.n_rb)), order_mem);
      $readmemh(vector_file("phase", int'(drain_desc.n_rb)), phase_mem);
      order_count     = 0;
      phase_count     = 0;
      first_read_edge = -1;
    end
    if (rd_addr_valid) begin
      if ({2'b00, rd_addr_bank} != order_mem[order_count][51:48]
          || rd_addr_word[8:0]   != order_mem[order_count][8:0]
          || rd_addr_word[17:9]  != order_mem[order_count][20:12]
          || rd_addr_word[26:18] != order_mem[order_count][32:24]
          || rd_addr_word[35:27] != order_mem[order_count][44:36]) begin
        fail($sformatf("read %0d of N_RB %0d: bank %0d words %h, expected %h",
                       order_count, drain_desc.n_rb, rd_addr_bank, rd_addr_word,
                       order_mem[order_count]));
      end
      if (first_read_edge < 0) begin
        first_read_edge = cycle + 2;
      end
      order_count++;
    end
    if (phase_valid) begin
      if (phase != phase_mem[phase_count]) begin
        fail($sformatf("phase %0d of N_RB %0d: %h, expected %h",
                       phase_count, drain_desc.n_rb, phase, phase_mem[phase_count]));
      end
      phase_count++;
    end
    if (wr_addr_valid) begin
      last_write_edge = cycle + 2;
      if (!product_valid) begin
        fail("write address without product");
      end
    end
  end

  // ==========================================================================
  // Drain (mapper side)
  // ==========================================================================

  task automatic drain_symbol(int symbol);
    logic [143:0] bin_mem [0:MAX_POINTS/4-1];
    int           n_rb;
    int           groups;
    int           returned;
    int           first_read;
    int           index;
    int           expected_schedule;
    int           latency;

    n_rb   = int'(drain_desc.n_rb);
    groups = 3 * n_rb;
    if (n_rb != symbol_rb[symbol]) begin
      fail($sformatf("drain of N_RB %0d, expected N_RB %0d", n_rb, symbol_rb[symbol]));
    end
    $readmemh(vector_file("bins", n_rb), bin_mem, 0, groups - 1);

    index = 0;
    for (int size = 0; size < SIZES; size++) begin
      if (size_rb(size) == n_rb) begin
        index = size;
      end
    end
    expected_schedule = size_schedule(index);
    if (order_count != size_reads(index)) begin
      fail($sformatf("N_RB %0d: %0d reads, expected %0d", n_rb, order_count, size_reads(index)));
    end

    returned   = 0;
    first_read = cycle + MAPPER_SETUP;
    fork
      begin
        repeat (MAPPER_SETUP - 1) @(negedge clk);
        for (int group = 0; group < groups; group++) begin
          @(negedge clk);
          map_rd_en   = 1'b1;
          map_rd_bank = bin_mem[group][141:140];
          map_rd_word = bin_mem[group][136:128];
        end
        @(negedge clk);
        map_rd_en = 1'b0;
      end
      begin
        while (returned < groups) begin
          @(negedge clk);
          if (map_rd_valid) begin
            checks++;
            if (map_rd_data != bin_mem[returned][127:0]) begin
              fail($sformatf("N_RB %0d bins %0d to %0d: %h, expected %h", n_rb,
                             4 * returned, 4 * returned + 3, map_rd_data,
                             bin_mem[returned][127:0]));
            end
            returned++;
          end
        end
      end
    join

    if (last_write_edge - first_read_edge != expected_schedule) begin
      fail($sformatf("N_RB %0d: first read to last write %0d edges, expected %0d",
                     n_rb, last_write_edge - first_read_edge, expected_schedule));
    end
    if (first_read + 3 <= last_write_edge) begin
      fail($sformatf("N_RB %0d: first mapper read at edge %0d, last write at edge %0d",
                     n_rb, first_read + 3, last_write_edge));
    end

    // first mapper read at the macro, three edges after its request
    latency = first_read + 3 + MAPPER_TO_OUTPUT - symbol_done_edge[symbol];
    if (symbol_wait[symbol] == 0) begin
      $display("N_RB %0d: %0d reads, schedule %0d edges, latency %0d cycles",
               n_rb, order_count, last_write_edge - first_read_edge, latency);
      if (first_read_edge - symbol_done_edge[symbol] != 5) begin
        fail($sformatf("N_RB %0d: first read %0d edges after the last input write request",
                       n_rb, first_read_edge - symbol_done_edge[symbol]));
      end
      if (n_rb == 100) begin
        $display("FIGURE engine_latency_cycles %0d", latency);
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d above %0d", latency, LATENCY_LIMIT));
        end
      end
    end

    @(negedge clk);
    drain_done = 1'b1;
    @(negedge clk);
    drain_done = 1'b0;
    ev_done    = 1'b1;
    @(negedge clk);
    ev_done    = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int drained = 0;
  int last_progress = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/engine";
    end
    $readmemh({vector_dir, "/sizes.hex"}, size_table);
    for (int size = 0; size < SIZES; size++) begin
      if (size_rb(size) == 0 || size_reads(size) == 0) begin
        $fatal(1, "engine_tb: no size table in %s", vector_dir);
      end
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    fork
      begin
        // every size alone from an idle engine, then back to back
        for (int round = 0; round < 2; round++) begin
          for (int size = 0; size < SIZES; size++) begin
            symbol_rb.push_back(size_rb(size));
            load_symbol(size_rb(size), round == 0);
          end
        end
      end
      begin
        for (int symbol = 0; symbol < 2 * SIZES; symbol++) begin
          do @(negedge clk); while (!drain_start);
          drain_symbol(symbol);
          drained++;
          last_progress = cycle;
        end
      end
      begin
        while (drained < 2 * SIZES) begin
          @(posedge clk);
          if (cycle - last_progress > TIMEOUT) begin
            fail($sformatf("no drain for %0d cycles", TIMEOUT));
            $fatal(1, "engine_tb timed out after %0d symbols", drained);
          end
        end
      end
    join

    $display("%0d bin groups checked, %0d symbols", checks, drained);
    if (failures != 0) begin
      $fatal(1, "engine_tb: %0d failures", failures);
    end
    $display("engine_tb: PASS");
    $finish;
  end

endmodule
