// ============================================================================
// regs_tb.sv  Register file, map port and map RAM testbench
// ============================================================================

`timescale 1ns / 1ps

module regs_tb;

  // ==========================================================================
  // Clocks, resets and test pins
  // ==========================================================================

  logic clk;
  logic axi_clk;
  int   clk_edge;

  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic core_rst;
  logic axi_rst;

  // Both clocks come from one process so that the rising edges of axi_clk
  // fall in the same time step as every second rising edge of clk.
  initial begin
    clk      = 1'b0;
    axi_clk  = 1'b0;
    clk_edge = -1;
    #5;
    forever begin
      clk_edge = clk_edge + 1;
      axi_clk  = 1'b1;
      clk      = 1'b1;
      #6.25;
      clk      = 1'b0;
      #6.25;
      clk_edge = clk_edge + 1;
      clk      = 1'b1;
      axi_clk  = 1'b0;
      #6.25;
      clk      = 1'b0;
      #6.25;
    end
  end

  dfts_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  dfts_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         irq;

  logic         enable;
  logic [6:0]   page_size  [0:1];
  logic [15:0]  page_gain0 [0:1];
  logic [15:0]  page_gain1 [0:1];
  logic [191:0] taper;
  logic [3:0]   status;
  logic [4:0]   evt_req;
  logic [4:0]   evt_ack;

  logic         map_req;
  logic         map_we;
  logic [7:0]   map_addr;
  logic [31:0]  map_wdata;
  logic [3:0]   map_wstrb;
  logic         map_ack;
  logic [31:0]  map_rdata;

  logic         m_rd_en;
  logic [7:0]   m_rd_addr;
  logic [31:0]  m_rd_data;

  logic         ram_en;
  logic         ram_we;
  logic [3:0]   ram_wstrb;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_wdata;
  logic [31:0]  ram_rdata;

  dfts_regs u_regs (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .scan_en       (1'b0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .enable        (enable),
    .page_size     (page_size),
    .page_gain0    (page_gain0),
    .page_gain1    (page_gain1),
    .taper         (taper),
    .status        (status),
    .evt_req       (evt_req),
    .evt_ack       (evt_ack),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_wstrb     (map_wstrb),
    .map_ack       (map_ack),
    .map_rdata     (map_rdata)
  );

  dfts_map_port u_map_port (
    .clk       (clk),
    .rst       (axi_rst),
    .scan_en   (1'b0),
    .map_req   (map_req),
    .map_we    (map_we),
    .map_addr  (map_addr),
    .map_wdata (map_wdata),
    .map_wstrb (map_wstrb),
    .map_ack   (map_ack),
    .map_rdata (map_rdata),
    .m_rd_en   (m_rd_en),
    .m_rd_addr (m_rd_addr),
    .ram_en    (ram_en),
    .ram_we    (ram_we),
    .ram_wstrb (ram_wstrb),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata)
  );

  dfts_sram_256x32 u_map_ram (
    .clk      (clk),
    .rw_en    (ram_en),
    .rw_we    (ram_we),
    .rw_wstrb (ram_wstrb),
    .rw_addr  (ram_addr),
    .rw_wdata (ram_wdata),
    .rw_rdata (ram_rdata),
    .rd_en    (m_rd_en),
    .rd_addr  (m_rd_addr),
    .rd_data  (m_rd_data)
  );

  logic gate_enable;
  logic gate_test;
  logic gated_clk;

  dfts_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Core side of the event handshake
  // ==========================================================================

  // The request flops follow the core's rules. A new event merges with a
  // request that is not yet acknowledged and waits while the acknowledge is
  // high.
  logic [4:0] evt_pulse;
  logic [4:0] evt_wait;
  logic [3:0] status_in;

  assign status = {core_rst, status_in[2:0]};

  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if ((i == 4) ? axi_rst : core_rst) begin
        evt_req[i]  <= 1'b0;
        evt_wait[i] <= 1'b0;
      end else begin
        if (evt_req[i] && evt_ack[i]) begin
          evt_req[i] <= 1'b0;
        end
        if (!evt_req[i] && !evt_ack[i] && (evt_pulse[i] || evt_wait[i])) begin
          evt_req[i]  <= 1'b1;
          evt_wait[i] <= 1'b0;
        end else if (evt_pulse[i] && evt_ack[i]) begin
          evt_wait[i] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int checks;
  int failures;
  int section_failures;

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic begin_section(input string name);
    section_failures = failures;
    $display("---- %s", name);
  endtask

  task automatic end_section(input string name);
    $display("%s %s", (failures == section_failures) ? "ok    " : "FAILED", name);
  endtask

  // The testbench drives and samples 1 ns after a rising edge, so it reads
  // the values of the cycle that the next edge will act on.
  task automatic step_axi();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic step_clk();
    @(posedge clk);
    #1;
  endtask

  int  reset_port_errors;
  int  hold_errors;
  int  responses;
  bit  monitors_on;

  // AXI ports quiet in reset, responses held until taken, sampled after the
  // testbench has driven its side of the cycle
  initial begin
    logic b_waiting;
    logic r_waiting;
    logic was_reset;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    was_reset = 1'b0;
    forever begin
      @(posedge axi_clk);
      #11;
      if (monitors_on && axi_rst && (awready || wready || arready || bvalid || rvalid || irq)) begin
        reset_port_errors = reset_port_errors + 1;
        $display("FAIL %0t: AXI port active during reset", $time);
      end
      if (monitors_on && axi_rst && was_reset && evt_ack != 5'd0) begin
        reset_port_errors = reset_port_errors + 1;
        $display("FAIL %0t: event acknowledge held through reset", $time);
      end
      was_reset = axi_rst;
      if (monitors_on && !axi_rst && b_waiting && !bvalid) begin
        hold_errors = hold_errors + 1;
        $display("FAIL %0t: bvalid dropped before bready", $time);
      end
      if (monitors_on && !axi_rst && r_waiting && !rvalid) begin
        hold_errors = hold_errors + 1;
        $display("FAIL %0t: rvalid dropped before rready", $time);
      end
      b_waiting = bvalid && !bready;
      r_waiting = rvalid && !rready;
      if ((bvalid && bready) || (rvalid && rready)) begin
        responses = responses + 1;
      end
    end
  end

  // map RAM writes, sampled after the mapper inputs have settled
  int last_write_edge;
  int map_writes;

  initial begin
    forever begin
      @(posedge clk);
      #5;
      if (ram_en && ram_we) begin
        last_write_edge = clk_edge + 1;
        map_writes      = map_writes + 1;
      end
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Every loop leaves when the AXI reset is seen, which drops the valids as a
  // master must during reset.
  task automatic axi_idle();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic send_aw(input logic [11:0] address);
    awvalid = 1'b1;
    awaddr  = address;
    while (!awready && !axi_rst) begin
      step_axi();
    end
    if (!axi_rst) begin
      step_axi();
    end
    awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    wvalid = 1'b1;
    wdata  = data;
    wstrb  = strobe;
    while (!wready && !axi_rst) begin
      step_axi();
    end
    if (!axi_rst) begin
      step_axi();
    end
    wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] address);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready && !axi_rst) begin
      step_axi();
    end
    if (!axi_rst) begin
      step_axi();
    end
    arvalid = 1'b0;
  endtask

  task automatic take_b(input int delay, output logic [1:0] response, output bit done);
    done = 1'b0;
    repeat (delay) step_axi();
    bready = 1'b1;
    while (!bvalid && !axi_rst) begin
      step_axi();
    end
    if (bvalid) begin
      response = bresp;
      done     = 1'b1;
      step_axi();
    end
    bready = 1'b0;
  endtask

  task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] response,
                        output bit done);
    done = 1'b0;
    repeat (delay) step_axi();
    rready = 1'b1;
    while (!rvalid && !axi_rst) begin
      step_axi();
    end
    if (rvalid) begin
      data     = rdata;
      response = rresp;
      done     = 1'b1;
      step_axi();
    end
    rready = 1'b0;
  endtask

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic axi_write_order(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int order, input int gap,
                                 input int delay, output logic [1:0] response, output bit done);
    fork
      begin
        if (order == 2) begin
          repeat (gap) step_axi();
        end
        send_aw(address);
      end
      begin
        if (order == 1) begin
          repeat (gap) step_axi();
        end
        send_w(data, strobe);
      end
    join
    if (axi_rst) begin
      done = 1'b0;
    end else begin
      take_b(delay, response, done);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit done;
    axi_write_order(address, data, strobe, $urandom_range(0, 2), $urandom_range(0, 3),
                    $urandom_range(0, 2), response, done);
    check(done, $sformatf("write to 0x%03h completed", address));
  endtask

  task automatic axi_read_delay(input logic [11:0] address, input int delay,
                                output logic [31:0] data, output logic [1:0] response,
                                output bit done);
    send_ar(address);
    if (axi_rst) begin
      done = 1'b0;
    end else begin
      take_r(delay, data, response, done);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit done;
    axi_read_delay(address, $urandom_range(0, 2), data, response, done);
    check(done, $sformatf("read of 0x%03h completed", address));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        m_enable;
  logic [4:0]  m_irq_enable;
  logic [6:0]  m_size  [0:1];
  logic [31:0] m_gain  [0:1];
  logic [15:0] m_taper [0:11];
  logic [31:0] m_map   [0:255];

  int register_words[20] = '{0, 1, 2, 3, 4, 5, 6, 7, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27};

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    return (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
  endfunction

  task automatic model_reset();
    m_enable     = 1'b0;
    m_irq_enable = 5'd0;
    for (int p = 0; p < 2; p++) begin
      m_size[p] = 7'd100;
      m_gain[p] = 32'h0100_0100;
    end
    for (int i = 0; i < 12; i++) begin
      m_taper[i] = 16'h8000;
    end
  endtask

  function automatic bit is_mapped(input logic [11:0] address);
    int word = int'(address[11:2]);
    return word <= 7 || (word >= 16 && word <= 27) || address[11:10] == 2'b01;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    int word = int'(address[11:2]);
    logic [31:0] value;
    case (word)
      0: begin
        value    = merge({31'd0, m_enable}, data, strobe);
        m_enable = value[0];
      end
      3: begin
        value        = merge({27'd0, m_irq_enable}, data, strobe);
        m_irq_enable = value[4:0];
      end
      4: begin
        value     = merge({25'd0, m_size[0]}, data, strobe);
        m_size[0] = value[6:0];
      end
      5: m_gain[0] = merge(m_gain[0], data, strobe);
      6: begin
        value     = merge({25'd0, m_size[1]}, data, strobe);
        m_size[1] = value[6:0];
      end
      7: m_gain[1] = merge(m_gain[1], data, strobe);
      default: begin
        if (word >= 16 && word <= 27) begin
          value            = merge({16'd0, m_taper[word-16]}, data, strobe);
          m_taper[word-16] = value[15:0];
        end
        if (address[11:10] == 2'b01) begin
          m_map[address[9:2]] = merge(m_map[address[9:2]], data, strobe);
        end
      end
    endcase
  endtask

  // IRQ_STATUS is left out here, the event tests check it
  function automatic logic [31:0] model_read(input logic [11:0] address);
    int word = int'(address[11:2]);
    logic [31:0] value = 32'd0;
    case (word)
      0: value = {31'd0, m_enable};
      1: value = {28'd0, status};
      3: value = {27'd0, m_irq_enable};
      4: value = {25'd0, m_size[0]};
      5: value = m_gain[0];
      6: value = {25'd0, m_size[1]};
      7: value = m_gain[1];
      default: begin
        if (word >= 16 && word <= 27) begin
          value = {16'd0, m_taper[word-16]};
        end
        if (address[11:10] == 2'b01) begin
          value = m_map[address[9:2]];
        end
      end
    endcase
    return value;
  endfunction

  task automatic check_outputs(input string context_name);
    logic [191:0] expected_taper;
    for (int i = 0; i < 12; i++) begin
      expected_taper[16*i +: 16] = m_taper[i];
    end
    check(enable == m_enable, {context_name, ": enable output"});
    for (int p = 0; p < 2; p++) begin
      check(page_size[p] == m_size[p], $sformatf("%s: page_size[%0d] output", context_name, p));
      check({page_gain1[p], page_gain0[p]} == m_gain[p],
            $sformatf("%s: page gains [%0d] output", context_name, p));
    end
    check(taper == expected_taper, {context_name, ": taper output"});
  endtask

  // every register but IRQ_STATUS, by AXI
  task automatic check_registers(input string context_name);
    logic [31:0] data;
    logic [1:0]  response;
    for (int i = 0; i < 20; i++) begin
      if (register_words[i] != 2) begin
        axi_read(12'(register_words[i] * 4), data, response);
        check(response == OKAY && data == model_read(12'(register_words[i] * 4)),
              $sformatf("%s: word %0d reads 0x%08h, expected 0x%08h", context_name,
                        register_words[i], data, model_read(12'(register_words[i] * 4))));
      end
    end
    check_outputs(context_name);
  endtask

  task automatic check_map_word(input int word, input string context_name);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h400 + 12'(word * 4), data, response);
    check(response == OKAY && data == m_map[word],
          $sformatf("%s: map word %0d reads 0x%08h, expected 0x%08h", context_name, word, data,
                    m_map[word]));
  endtask

  task automatic read_irq_status(output logic [4:0] bits);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h008, data, response);
    check(response == OKAY && data[31:5] == 27'd0, "IRQ_STATUS read");
    bits = data[4:0];
  endtask

  task automatic clear_irq_status();
    logic [1:0] response;
    axi_write(12'h008, 32'h1f, 4'hf, response);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_axi(input int cycles);
    repeat (cycles) step_axi();
  endtask

  // returns 1 ns after the given clk edge
  task automatic wait_clk_edge(input int edge_number);
    while (clk_edge < edge_number) begin
      step_clk();
    end
  endtask

  // a pulse seen by the core at the given clk edge
  task automatic pulse_event(input logic [4:0] mask, input int edge_number);
    wait_clk_edge(edge_number - 1);
    evt_pulse = mask;
    step_clk();
    evt_pulse = 5'd0;
  endtask

  task automatic wait_handshake_idle();
    int cycles = 0;
    while ((evt_req != 5'd0 || evt_ack != 5'd0 || evt_wait != 5'd0) && cycles < 100) begin
      step_clk();
      cycles = cycles + 1;
    end
    step_axi();
    check(cycles < 100, "event handshake returns to idle");
  endtask

  // Reset pins move off the clock edges, as an outside pin would.
  task automatic pulse_axi_reset(input int cycles);
    #3;
    axi_rst_n = 1'b0;
    #(25.0 * cycles);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    #3;
    rst_n = 1'b0;
    #(12.5 * cycles);
    rst_n = 1'b1;
  endtask

  // Both return in the first cycle after the internal reset, so a valid
  // driven now is up in that cycle.
  task automatic wait_axi_reset_done();
    while (!axi_rst) begin
      step_axi();
    end
    while (axi_rst) begin
      step_axi();
    end
  endtask

  task automatic wait_core_reset_done();
    while (!core_rst) begin
      step_clk();
    end
    while (core_rst) begin
      step_clk();
    end
  endtask

  // a mapper read registered by the macro at the given clk edge
  task automatic mapper_read(input logic [7:0] word, input int edge_number,
                             output logic [31:0] data);
    wait_clk_edge(edge_number - 1);
    m_rd_en   = 1'b1;
    m_rd_addr = word;
    step_clk();
    m_rd_en   = 1'b0;
    #10;
    data = m_rd_data;
    step_clk();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_defaults();
    logic [4:0] bits;
    begin_section("reset values");
    check_registers("after reset");
    read_irq_status(bits);
    check(bits == 5'd0, "IRQ_STATUS resets to 0");
    check(irq == 1'b0, "irq low after reset");
    end_section("reset values");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    int          word;
    begin_section("registers");
    for (int pass = 0; pass < 6; pass++) begin
      for (int i = 0; i < 20; i++) begin
        word = register_words[i];
        if (word != 2) begin
          data   = $urandom();
          strobe = (pass == 0) ? 4'hf : 4'($urandom_range(0, 15));
          axi_write(12'(word * 4) | 12'($urandom_range(0, 3)), data, strobe, response);
          check(response == OKAY, $sformatf("write to word %0d is OKAY", word));
          if (word != 1) begin
            model_write(12'(word * 4), data, strobe);
          end
          check_outputs($sformatf("after write to word %0d", word));
        end
      end
      status_in = 3'($urandom());
      check_registers($sformatf("registers pass %0d", pass));
    end
    end_section("registers");
  endtask

  task automatic test_unmapped();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] fixed [12] = '{12'h020, 12'h024, 12'h03c, 12'h070, 12'h074, 12'h100,
                                12'h3fc, 12'h800, 12'h804, 12'hbfc, 12'hc00, 12'hffc};
    begin_section("unmapped addresses");
    for (int i = 0; i < 40; i++) begin
      if (i < 12) begin
        address = fixed[i];
      end else begin
        do begin
          address = 12'($urandom());
        end while (is_mapped(address));
      end
      axi_write(address, $urandom(), 4'hf, response);
      check(response == SLVERR, $sformatf("write to 0x%03h gives SLVERR", address));
      axi_read(address, data, response);
      check(response == SLVERR && data == 32'd0,
            $sformatf("read of 0x%03h gives SLVERR and 0", address));
      if (address[11] == 1'b1) begin
        check_map_word(int'(address[9:2]), "unmapped write leaves the map alone");
      end
    end
    check_registers("after unmapped writes");
    end_section("unmapped addresses");
  endtask

  task automatic test_map();
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    int          word;
    begin_section("map window");
    for (int w = 0; w < 256; w++) begin
      data = $urandom();
      axi_write(12'h400 + 12'(w * 4), data, 4'hf, response);
      check(response == OKAY, "map write is OKAY");
      model_write(12'h400 + 12'(w * 4), data, 4'hf);
    end
    for (int w = 0; w < 256; w++) begin
      check_map_word(w, "map fill");
    end
    for (int i = 0; i < 300; i++) begin
      word   = $urandom_range(0, 255);
      strobe = 4'($urandom_range(0, 15));
      data   = $urandom();
      if ($urandom_range(0, 1) == 1) begin
        axi_write(12'h400 + 12'(word * 4), data, strobe, response);
        check(response == OKAY, "map write is OKAY");
        model_write(12'h400 + 12'(word * 4), data, strobe);
      end else begin
        check_map_word(word, "map random");
      end
    end
    end_section("map window");
  endtask

  // AW and AR in one cycle, and the other pairings of the channels
  task automatic test_channel_order();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [11:0] address;
    bit          write_done;
    bit          read_done;
    int          write_end;
    int          read_end;
    begin_section("channel order");
    for (int i = 0; i < 48; i++) begin
      address = (i % 2 == 0) ? 12'h014 : (12'h400 + 12'($urandom_range(0, 255) * 4));
      data    = $urandom();
      step_axi();
      fork
        begin
          axi_write_order(address, data, 4'hf, i % 3, (i / 3) % 4, $urandom_range(0, 2),
                          write_response, write_done);
          write_end = clk_edge;
        end
        begin
          if ((i / 12) % 2 == 0 && i % 3 == 2) begin
            repeat ((i / 3) % 4) step_axi();
          end
          if ((i / 12) % 2 == 1 && i % 3 == 1) begin
            repeat ((i / 3) % 4) step_axi();
          end
          axi_read_delay(address, $urandom_range(0, 2), read_data, read_response, read_done);
          read_end = clk_edge;
        end
      join
      model_write(address, data, 4'hf);
      check(write_done && read_done && write_response == OKAY && read_response == OKAY,
            "write and read both complete");
      check(write_end < read_end, $sformatf("write answered before read (order %0d)", i % 3));
      check(read_data == data, $sformatf("read after write to 0x%03h returns the new value", address));
    end

    // a read already open delays a later write
    for (int i = 0; i < 8; i++) begin
      address = 12'h018;
      data    = $urandom();
      step_axi();
      fork
        begin
          axi_read_delay(address, 3, read_data, read_response, read_done);
          read_end = clk_edge;
        end
        begin
          step_axi();
          axi_write_order(address, data, 4'hf, i % 3, 0, 0, write_response, write_done);
          write_end = clk_edge;
        end
      join
      check(read_done && write_done, "read then write complete");
      check(read_end < write_end, "read open first is answered first");
      check(read_data == {25'd0, m_size[1]}, "read open first returns the old value");
      model_write(address, data, 4'hf);
    end
    check_registers("after channel order");
    end_section("channel order");
  endtask

  // A map write that meets a mapper read of its word at one edge is held one
  // cycle, and the mapper gets the old entry.
  task automatic test_same_word_hold();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    bit          done;
    int          start;
    int          base_delay;
    int          read_edge;
    int          write_edge;
    int          holds;
    logic [7:0]  word;
    begin_section("same-word hold");
    holds = 0;
    m_rd_en = 1'b0;
    for (int offset = -3; offset <= 3; offset++) begin
      for (int other = 0; other < 2; other++) begin
        word      = 8'($urandom_range(0, 255));
        old_value = $urandom();
        new_value = ~old_value;
        strobe    = (offset % 2 == 0) ? 4'hf : 4'b0101;
        axi_write(12'h400 + 12'(word * 4), old_value, 4'hf, response);
        model_write(12'h400 + 12'(word * 4), old_value, 4'hf);

        // free run gives the delay from the AW edge to the RAM write
        step_axi();
        start = clk_edge + 2;
        axi_write_order(12'h400 + 12'(word * 4), old_value, 4'hf, 0, 0, 0, response, done);
        base_delay = last_write_edge - start;

        step_axi();
        start     = clk_edge + 2;
        read_edge = start + base_delay + offset;
        fork
          axi_write_order(12'h400 + 12'(word * 4), new_value, strobe, 0, 0, 0, response, done);
          mapper_read((other == 1) ? word + 8'd1 : word, read_edge, data);
        join
        write_edge = last_write_edge;
        model_write(12'h400 + 12'(word * 4), new_value, strobe);
        check(done && response == OKAY, "held write completes");
        if (other == 0 && offset == 0) begin
          holds = holds + 1;
          check(write_edge == start + base_delay + 1,
                $sformatf("write held one cycle (%0d after %0d)", write_edge, start + base_delay));
          check(data == old_value, "mapper reads the old entry at the collision");
        end else begin
          check(write_edge == start + base_delay,
                $sformatf("write not held (offset %0d, other word %0d)", offset, other));
          if (other == 0) begin
            check(data == ((read_edge > write_edge) ? m_map[word] : old_value),
                  $sformatf("mapper read at offset %0d", offset));
          end
        end
        check_map_word(int'(word), "after held write");
      end
    end
    check(holds > 0, "collision case reached");
    end_section("same-word hold");
  endtask

  task automatic test_events();
    logic [4:0]  bits;
    logic [1:0]  response;
    int          edge_number;
    begin_section("events");
    clear_irq_status();
    axi_write(12'h00c, 32'h0, 4'hf, response);
    model_write(12'h00c, 32'h0, 4'hf);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        step_axi();
        edge_number = clk_edge + 4 + phase;
        pulse_event(5'(1 << bit_index), edge_number);
        wait_handshake_idle();
        read_irq_status(bits);
        check(bits == 5'(1 << bit_index),
              $sformatf("event %0d on phase %0d sets only its bit (0x%02h)", bit_index, phase, bits));
        wait_axi(2);
        check(irq == 1'b0, "irq stays low while disabled");
        axi_write(12'h00c, 32'(1 << bit_index), 4'hf, response);
        model_write(12'h00c, 32'(1 << bit_index), 4'hf);
        wait_axi(2);
        check(irq == 1'b1, $sformatf("irq rises when event %0d is enabled", bit_index));
        axi_write(12'h008, 32'(1 << bit_index), 4'h0, response);
        wait_axi(2);
        check(irq == 1'b1, "a clear with no strobe leaves the bit");
        axi_write(12'h008, 32'h1f & ~32'(1 << bit_index), 4'hf, response);
        wait_axi(2);
        check(irq == 1'b1, "a clear of other bits leaves the bit");
        axi_write(12'h008, 32'(1 << bit_index), 4'hf, response);
        wait_axi(2);
        check(irq == 1'b0, "irq falls when the bit is cleared");
        read_irq_status(bits);
        check(bits == 5'd0, "write of 1 clears the bit");
        axi_write(12'h00c, 32'h0, 4'hf, response);
        model_write(12'h00c, 32'h0, 4'hf);
      end
    end

    clear_irq_status();
    end_section("events");
  endtask

  // an event that sets a bit in the same cycle as a write of 1 to it
  task automatic test_clear_against_event();
    logic [4:0]  bits;
    logic [1:0]  response;
    bit          done;
    int          clear_edge;
    int          set_edge;
    int          coincident;
    int          edge_number;
    begin_section("clear against event");
    coincident = 0;
    for (int offset = 0; offset < 16; offset++) begin
      pulse_event(5'b00010, clk_edge + 2);
      wait_handshake_idle();
      step_axi();
      edge_number = clk_edge + offset;
      clear_edge  = -1;
      set_edge    = -1;
      fork
        axi_write_order(12'h008, 32'h2, 4'hf, 0, 0, 0, response, done);
        pulse_event(5'b00010, edge_number);
        begin
          #22;
          repeat (24) begin
            if (u_regs.status_clear[1] && clear_edge < 0) begin
              clear_edge = clk_edge;
            end
            if (u_regs.status_set[1] && set_edge < 0) begin
              set_edge = clk_edge;
            end
            #25;
          end
        end
      join
      wait_handshake_idle();
      read_irq_status(bits);
      if (set_edge == clear_edge) begin
        coincident = coincident + 1;
      end
      check(clear_edge >= 0 && set_edge >= 0, "clear and set both seen");
      check(bits[1] == (set_edge >= clear_edge),
            $sformatf("set at %0d, clear at %0d, bit %0d", set_edge, clear_edge, bits[1]));
    end
    check(coincident > 0, "set and clear met in one cycle");
    clear_irq_status();
    end_section("clear against event");
  endtask

  // event handshake against each reset, swept across the handshake
  task automatic test_event_resets();
    logic [4:0] bits;
    int         edge_number;
    logic [4:0] req_after;
    int         reported [2];
    begin_section("events and resets");
    reported = '{0, 0};
    for (int which = 0; which < 3; which++) begin
      for (int offset = -4; offset < 12; offset++) begin
        clear_irq_status();
        step_axi();
        edge_number = clk_edge + 8 + (offset & 1);
        fork
          pulse_event(5'b10001, edge_number);
          begin
            wait_clk_edge(edge_number + offset);
            fork
              if (which != 1) begin
                pulse_axi_reset(4);
              end
              if (which != 0) begin
                pulse_core_reset(4);
              end
            join
          end
        join
        if (which != 1) begin
          wait_axi_reset_done();
          #22;
          req_after = evt_req;
          model_reset();
        end else begin
          wait_core_reset_done();
          step_axi();
        end
        axi_idle();
        wait_handshake_idle();
        read_irq_status(bits);
        if (which != 1) begin
          reported[bits[0]] = reported[bits[0]] + 1;
          check(bits[4] == req_after[4] && bits[0] == req_after[0],
                $sformatf("reset %0d offset %0d: status 0x%02h, requests after reset 0x%02h",
                          which, offset, bits, req_after));
        end else begin
          check(bits[4] == 1'b1, "core reset keeps the page flip event");
        end
        clear_irq_status();
        pulse_event(5'b10001, clk_edge + 3);
        wait_handshake_idle();
        read_irq_status(bits);
        check(bits == 5'b10001, $sformatf("events reported after reset %0d offset %0d", which, offset));
      end
    end
    check(reported[0] > 0 && reported[1] > 0, "AXI resets both lose and keep a pending event");
    clear_irq_status();
    check_registers("after event resets");
    end_section("events and resets");
  endtask

  // An AXI reset in any cycle of a map access does it whole or not at all and
  // gives no response, and the next access works.
  task automatic test_axi_reset_map_access();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    bit          done;
    bit          read_done;
    int          start;
    int          responses_at_reset;
    int          writes_before;
    int          outcomes [3];
    logic [7:0]  word;
    begin_section("AXI reset during map access");
    outcomes = '{0, 0, 0};
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 28; offset++) begin
        word      = 8'($urandom_range(0, 255));
        old_value = $urandom();
        new_value = ~old_value;
        strobe    = 4'($urandom_range(1, 14));
        axi_write(12'h400 + 12'(word * 4), old_value, 4'hf, response);
        model_write(12'h400 + 12'(word * 4), old_value, 4'hf);
        writes_before = map_writes;

        step_axi();
        start = clk_edge;
        done  = 1'b0;
        fork
          begin
            if (kind == 0) begin
              axi_write_order(12'h400 + 12'(word * 4), new_value, strobe, 0, 0, 0, response, done);
            end else begin
              axi_read_delay(12'h400 + 12'(word * 4), 0, data, response, done);
            end
          end
          begin
            wait_clk_edge(start + offset);
            pulse_axi_reset(4);
          end
          begin
            while (!axi_rst) begin
              step_axi();
            end
            responses_at_reset = responses;
          end
        join
        axi_idle();
        wait_axi_reset_done();

        // first cycle after the reset
        axi_read_delay(12'h400 + 12'(word * 4), 0, data, response, read_done);
        check(responses == responses_at_reset + 1,
              $sformatf("kind %0d offset %0d: no response for the cut access", kind, offset));
        check(read_done && response == OKAY, "read in the first cycle after the reset");
        if (kind == 0) begin
          check(data == old_value || data == merge(old_value, new_value, strobe),
                $sformatf("offset %0d: map word 0x%08h is old 0x%08h or new 0x%08h", offset,
                          data, old_value, merge(old_value, new_value, strobe)));
          check(!done || data == merge(old_value, new_value, strobe),
                "a write answered before the reset is done");
          check(map_writes - writes_before <= 1, "the write is done at most once");
          check(!done || map_writes - writes_before == 1, "an answered write is done once");
          m_map[word] = data;
          if (done) begin
            outcomes[2] = outcomes[2] + 1;
          end else if (data == old_value) begin
            outcomes[0] = outcomes[0] + 1;
          end else begin
            outcomes[1] = outcomes[1] + 1;
          end
        end else begin
          check(data == old_value, "a cut read changes nothing");
          check(map_writes == writes_before, "a cut read writes nothing");
        end
        model_reset();
      end
    end
    $display("cut writes: %0d not done, %0d done without response, %0d answered",
             outcomes[0], outcomes[1], outcomes[2]);
    check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0, "every outcome of a cut write reached");
    check_registers("after AXI resets");
    end_section("AXI reset during map access");
  endtask

  // A core reset in any cycle of a map access changes nothing.
  task automatic test_core_reset_map_access();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    bit          done;
    int          start;
    logic [7:0]  word;
    begin_section("core reset during map access");
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 28; offset++) begin
        word      = 8'($urandom_range(0, 255));
        old_value = $urandom();
        new_value = ~old_value;
        strobe    = 4'($urandom_range(1, 15));
        axi_write(12'h400 + 12'(word * 4), old_value, 4'hf, response);
        model_write(12'h400 + 12'(word * 4), old_value, 4'hf);
        step_axi();
        start = clk_edge;
        fork
          begin
            if (kind == 0) begin
              axi_write_order(12'h400 + 12'(word * 4), new_value, strobe, 0, 0, 0, response, done);
              model_write(12'h400 + 12'(word * 4), new_value, strobe);
            end else begin
              axi_read_delay(12'h400 + 12'(word * 4), 0, data, response, done);
              check(data == old_value, "read during core reset returns the entry");
            end
          end
          begin
            wait_clk_edge(start + offset);
            pulse_core_reset(4);
          end
        join
        check(done && response == OKAY,
              $sformatf("kind %0d offset %0d: access completes through a core reset", kind, offset));
        check_map_word(int'(word), "after core reset");
      end
    end
    check_registers("after core resets");
    end_section("core reset during map access");
  endtask

  // Register traffic with a reset in the middle of it
  task automatic test_reset_mid_traffic();
    logic [31:0] data;
    logic [1:0]  response;
    logic [3:0]  strobe;
    bit          done;
    bit          stop;
    int          word;
    int          pick;
    logic [11:0] address;
    begin_section("resets in mid-traffic");
    for (int which = 0; which < 3; which++) begin
      for (int round = 0; round < 4; round++) begin
        stop = 1'b0;
        fork
          begin
            while (!stop) begin
              pick    = $urandom_range(3, 19);
              word    = register_words[pick];
              address = 12'(word * 4);
              data    = $urandom();
              strobe  = 4'($urandom_range(0, 15));
              if ($urandom_range(0, 1) == 1) begin
                axi_write_order(address, data, strobe, $urandom_range(0, 2), $urandom_range(0, 2),
                                $urandom_range(0, 2), response, done);
                if (done && !axi_rst) begin
                  model_write(address, data, strobe);
                end
              end else begin
                address = 12'h400 + 12'($urandom_range(0, 255) * 4);
                axi_read_delay(address, $urandom_range(0, 2), data, response, done);
                if (done) begin
                  check(data == m_map[address[9:2]], "map read in traffic");
                end
              end
              if (axi_rst) begin
                axi_idle();
                model_reset();
                while (axi_rst) begin
                  step_axi();
                end
              end
            end
          end
          begin
            wait_axi($urandom_range(5, 40));
            #($urandom_range(0, 24));
            fork
              if (which != 1) begin
                pulse_axi_reset(4);
              end
              if (which != 0) begin
                pulse_core_reset(4);
              end
            join
            wait_axi(12);
            stop = 1'b1;
          end
        join
        axi_idle();
        wait_axi(2);
        check_registers($sformatf("reset %0d round %0d", which, round));
        for (int w = 0; w < 8; w++) begin
          check_map_word($urandom_range(0, 255), "map kept through resets");
        end
      end
    end
    end_section("resets in mid-traffic");
  endtask

  task automatic test_status_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    begin_section("core reset status");
    fork
      pulse_core_reset(24);
      begin
        wait_axi(4);
        axi_read(12'h004, data, response);
        check(data[3] == 1'b1, "STATUS.CORE_RESET reads 1 during the core reset");
      end
    join
    wait_axi(4);
    axi_read(12'h004, data, response);
    check(data[3] == 1'b0, "STATUS.CORE_RESET reads 0 after the core reset");
    end_section("core reset status");
  endtask

  task automatic count_gated(input int cycles, output int pulses);
    pulses = 0;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (gated_clk) begin
        pulses = pulses + 1;
      end
    end
  endtask

  task automatic test_reset_sync();
    int edges;
    int pulses;
    begin_section("reset synchronizer and clock gate");

    // two edges from pin to internal reset, both ways
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    edges = 0;
    while (!core_rst) begin
      @(posedge clk);
      #0.1;
      edges = edges + 1;
    end
    check(edges == 2, $sformatf("core reset asserts after %0d edges", edges));
    #3;
    rst_n = 1'b1;
    edges = 0;
    while (core_rst) begin
      @(posedge clk);
      #0.1;
      edges = edges + 1;
    end
    check(edges == 2, $sformatf("core reset releases after %0d edges", edges));

    // test mode passes the pin straight through
    test_mode = 1'b1;
    #1;
    check(core_rst == 1'b0 && axi_rst == 1'b0, "test mode follows the released pins");
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    #1;
    check(core_rst == 1'b1 && axi_rst == 1'b1, "test mode follows the asserted pins");
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    check(core_rst == 1'b0 && axi_rst == 1'b0, "test mode follows the pins back");
    test_mode = 1'b0;

    // clock gate
    step_clk();
    gate_enable = 1'b0;
    gate_test   = 1'b0;
    step_clk();
    count_gated(10, pulses);
    check(pulses == 0, "gate closed stops the clock");
    gate_enable = 1'b1;
    count_gated(10, pulses);
    check(pulses == 10, $sformatf("gate open passes the clock (%0d pulses)", pulses));
    gate_enable = 1'b0;
    gate_test   = 1'b1;
    count_gated(10, pulses);
    check(pulses == 10, $sformatf("test enable passes the clock (%0d pulses)", pulses));
    gate_test = 1'b0;
    count_gated(1, pulses);
    count_gated(10, pulses);
    check(pulses == 0, "gate closes again");
    end_section("reset synchronizer and clock gate");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    checks            = 0;
    failures          = 0;
    reset_port_errors = 0;
    hold_errors       = 0;
    monitors_on       = 1'b0;
    responses         = 0;
    map_writes        = 0;
    last_write_edge   = -1;
    test_mode         = 1'b0;
    evt_pulse         = 5'd0;
    status_in         = 3'd0;
    m_rd_en           = 1'b0;
    m_rd_addr         = 8'd0;
    gate_enable       = 1'b0;
    gate_test         = 1'b0;
    awvalid           = 1'b0;
    wvalid            = 1'b0;
    arvalid           = 1'b0;
    bready            = 1'b0;
    rready            = 1'b0;
    awaddr            = 12'd0;
    wdata             = 32'd0;
    wstrb             = 4'd0;
    araddr            = 12'd0;
    model_reset();

    // both resets together, at their minimum lengths, from a random state
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    #20;
    fork
      pulse_core_reset(4);
      pulse_axi_reset(4);
    join
    wait_axi(4);

    monitors_on = 1'b1;
    test_reset_defaults();
    test_registers();
    test_map();
    test_unmapped();
    test_channel_order();
    test_same_word_hold();
    test_events();
    test_clear_against_event();
    test_event_resets();
    test_axi_reset_map_access();
    test_core_reset_map_access();
    test_reset_mid_traffic();
    test_status_core_reset();
    test_reset_sync();

    check(reset_port_errors == 0, "AXI ports and acknowledges quiet during every reset");
    check(hold_errors == 0, "responses held until taken");
    $display("regs_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "regs_tb watchdog expired");
  end

endmodule
