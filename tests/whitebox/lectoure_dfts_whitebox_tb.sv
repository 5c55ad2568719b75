// ============================================================================
// lectoure_dfts_whitebox_tb.sv  Internal-state testbench of lectoure_dfts
// ============================================================================

module lectoure_dfts_whitebox_tb;

  import dfts_tb_pkg::*;
  import dfts_whitebox_pkg::*;

  localparam int SETTLE      = 8;
  localparam int GATE_SETTLE = 4;
  localparam int SIZES       = 34;

  // ==========================================================================
  // Symbol sizes
  // ==========================================================================

  // Passes of a transform of 12 N_RB points: radix 4 for each two factors
  // of two, radix 2 for an odd one, and one pass for each three or five
  function automatic int pass_count(int n_rb);
    int rest   = 12 * n_rb;
    int twos   = 0;
    int others = 0;
    while (rest % 2 == 0) begin
      rest = rest / 2;
      twos++;
    end
    while (rest % 3 == 0) begin
      rest = rest / 3;
      others++;
    end
    while (rest % 5 == 0) begin
      rest = rest / 5;
      others++;
    end
    return twos / 2 + twos % 2 + others;
  endfunction

  // Selections of each bank by one symbol whose page allocates every block.
  // The load and each pass write every word once, each pass reads every
  // word once, and the mapper reads each word once, four banks at a time,
  // so every bank takes a quarter of each.
  function automatic int bank_selections(int n_rb);
    return 3 * n_rb * (1 + pass_count(n_rb));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  longint cycle;

  // axi_clk toggles on every rising edge of clk, so its rising edges fall
  // on the even-numbered edges of clk.
  initial begin
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic         in_sos;
  logic         in_eos;
  logic         in_sof;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sos;
  logic         out_eos;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  assign out_ready = 1'b1;

  lectoure_dfts dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sos        (in_sos),
    .in_eos        (in_eos),
    .in_sof        (in_sof),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sos       (out_sos),
    .out_eos       (out_eos),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  dfts_tb_source source (
    .clk      (clk),
    .cycle    (cycle),
    .in_ready (in_ready),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_sos   (in_sos),
    .in_eos   (in_eos),
    .in_sof   (in_sof)
  );

  dfts_tb_axi axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Checkers
  // ==========================================================================

  // Checkers are bound by module type. The macros and clock gates keep their
  // instances in a flattened netlist as well, while the unit checkers attach
  // only where the unit hierarchy exists. The macro checkers take the
  // ungated clk of the top, because each port clock stops while its port
  // is idle.
  bind sky130_sram_2kbyte_1rw1r_32x512_8 dfts_whitebox_sram whitebox (
    .clk            (lectoure_dfts.clk),
    .axi_clk        (lectoure_dfts.axi_clk),
    .write_select_n (csb0),
    .write_enable_n (web0),
    .read_select_n  (csb1),
    .read_address   (addr1[7:0])
  );

  bind sky130_sram_1kbyte_1rw1r_32x256_8 dfts_whitebox_sram #(.MAP_RAM(1'b1)) whitebox (
    .clk            (lectoure_dfts.clk),
    .axi_clk        (lectoure_dfts.axi_clk),
    .write_select_n (csb0),
    .write_enable_n (web0),
    .read_select_n  (csb1),
    .read_address   (addr1)
  );

  bind sky130_sram_2kbyte_1rw1r_32x512_8 dfts_whitebox_port_clock port_clock (
    .core_clk       (lectoure_dfts.clk),
    .port0_clk      (clk0),
    .port1_clk      (clk1),
    .port0_select_n (csb0),
    .port1_select_n (csb1)
  );

  bind sky130_sram_1kbyte_1rw1r_32x256_8 dfts_whitebox_port_clock #(.MAP_RAM(1'b1)) port_clock (
    .core_clk       (lectoure_dfts.clk),
    .port0_clk      (clk0),
    .port1_clk      (clk1),
    .port0_select_n (csb0),
    .port1_select_n (csb1)
  );

  bind sky130_fd_sc_hd__sdlclkp_1 dfts_whitebox_gate whitebox (
    .core_clk    (lectoure_dfts.clk),
    .clk         (CLK),
    .enable      (GATE),
    .test_enable (SCE)
  );

  bind dfts_xbar dfts_whitebox_xbar whitebox (
    .clk          (clk),
    .map_request  (map_req_valid),
    .load_request (load_req_en),
    .read_tags    ({tag_valid[1], tag_valid[2], tag_valid[3]}),
    .lane_valid   (lane_valid),
    .lane_mapper  (lane_mapper),
    .map_valid    (map_rd_valid)
  );

  // Each register behind a register clock gate is compared with a copy
  // that loads on the ungated clock under the same load enable.
  bind dfts_bank_port dfts_whitebox_bank_port registers (
    .clk         (lectoure_dfts.clk),
    .rd_en       (rd_en),
    .rd_word     (rd_word),
    .ram_rd_addr (ram_rd_addr),
    .wr_en       (wr_en),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .ram_wr_addr (ram_wr_addr),
    .ram_wr_data (ram_wr_data),
    .read_issued (read_issued),
    .ram_rd_data (ram_rd_data),
    .rd_data     (rd_data)
  );

  bind dfts_xbar dfts_whitebox_xbar_registers registers (
    .clk               (lectoure_dfts.clk),
    .map_rd_en         (map_rd_en),
    .map_request_next  ({map_rd_bank, map_rd_word}),
    .map_request       ({map_req_bank, map_req_word}),
    .in_wr_en          (in_wr_en),
    .load_request_next ({load_set, in_wr_bank, in_wr_word, in_wr_data}),
    .load_request      ({load_req_set, load_req_bank, load_req_word, load_req_data}),
    .tag_next          ({!eng_rd_valid, run_set, read_rotate, eng_rd_radix, eng_rd_cycle}),
    .tag_valid         ({tag_valid[3], tag_valid[2], tag_valid[1]}),
    .tag_stages        ({read_tag[1], read_tag[2], read_tag[3]}),
    .lane_next         ({read_tag[3].radix, read_tag[3].cycle, set_data[lane_bank[3]], set_data[lane_bank[2]],
                         set_data[lane_bank[1]], set_data[lane_bank[0]]}),
    .lane_registers    ({lane_radix, lane_cycle, lane_data}),
    .lane_mapper       (lane_mapper),
    .lane_data         (lane_data),
    .map_rd_data       (map_rd_data)
  );

  bind dfts_ctrl dfts_whitebox_ctrl registers (
    .clk            (lectoure_dfts.clk),
    .load_done      (load_done),
    .load_set       (load_set),
    .load_desc      (load_desc),
    .set_desc_0     (set_desc[0]),
    .set_desc_1     (set_desc[1]),
    .run_desc       (run_desc),
    .advance        (advance),
    .span           ({span[7], span[6], span[5], span[4], span[3], span[2], span[1], span[0]}),
    .pass_load      (pass_load),
    .pass_next      ({span[next_pass], (next_pass == 3'd0) ? 9'd0 : span[next_pass - 3'd1], span[next_lane_digit],
                      swap ? swap_inv_points : next_step}),
    .pass_registers ({pass_span, pass_span_group, pass_span_lane, pass_step})
  );

  bind dfts_map_port dfts_whitebox_map_port registers (
    .clk          (lectoure_dfts.clk),
    .start        (start),
    .request_next ({map_we, map_wstrb, map_addr, map_wdata}),
    .request      ({ram_we, ram_wstrb, ram_addr, ram_wdata}),
    .issued       (issued),
    .ram_we       (ram_we),
    .ram_rdata    (ram_rdata),
    .map_rdata    (map_rdata)
  );

  bind dfts_regs dfts_whitebox_regs registers (
    .core_clk    (lectoure_dfts.clk),
    .axi_clk     (lectoure_dfts.axi_clk),
    .axi_rst     (axi_rst),
    .aw_take     (aw_take),
    .aw_next     (s_axi_awaddr[11:2]),
    .aw_word     (aw_word),
    .w_take      (w_take),
    .w_next      ({s_axi_wdata, s_axi_wstrb}),
    .w_registers ({w_data, w_strb}),
    .ar_take     (ar_take),
    .ar_next     (s_axi_araddr[11:2]),
    .ar_word     (ar_word),
    .write_regs  (write_regs),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .enable      (enable),
    .irq_enable  (irq_enable),
    .page_size_0 (page_size[0]),
    .page_size_1 (page_size[1]),
    .gain_0      ({page_gain1[0], page_gain0[0]}),
    .gain_1      ({page_gain1[1], page_gain0[1]}),
    .taper       (taper),
    .write_start (write_start),
    .read_start  (read_start),
    .map_we      (map_we),
    .map_addr    (map_addr),
    .map_wdata   (map_wdata),
    .map_wstrb   (map_wstrb),
    .map_done    (map_done),
    .read_value  (read_value),
    .map_rdata   (map_rdata),
    .s_axi_rdata (s_axi_rdata)
  );

  bind dfts_agu dfts_whitebox_agu whitebox (
    .clk         (lectoure_dfts.clk),
    .running     (running),
    .addr_valid  (addr_valid),
    .phase_valid (phase_valid)
  );

  bind dfts_twiddle dfts_whitebox_twiddle whitebox (
    .clk      (lectoure_dfts.clk),
    .in_valid (in_valid),
    .stage    ({g_lane[0].table_cos, g_lane[0].table_sin, g_lane[0].slope_cos, g_lane[0].slope_sin,
                g_lane[0].step, g_lane[0].cos_first, g_lane[0].negate_cos, g_lane[0].negate_sin,
                g_lane[0].phase_zero,
                g_lane[1].table_cos, g_lane[1].table_sin, g_lane[1].slope_cos, g_lane[1].slope_sin,
                g_lane[1].step, g_lane[1].cos_first, g_lane[1].negate_cos, g_lane[1].negate_sin,
                g_lane[1].phase_zero,
                g_lane[2].table_cos, g_lane[2].table_sin, g_lane[2].slope_cos, g_lane[2].slope_sin,
                g_lane[2].step, g_lane[2].cos_first, g_lane[2].negate_cos, g_lane[2].negate_sin,
                g_lane[2].phase_zero,
                g_lane[3].table_cos, g_lane[3].table_sin, g_lane[3].slope_cos, g_lane[3].slope_sin,
                g_lane[3].step, g_lane[3].cos_first, g_lane[3].negate_cos, g_lane[3].negate_sin,
                g_lane[3].phase_zero})
  );

  bind dfts_twiddle_mult dfts_whitebox_product whitebox (
    .clk         (clk),
    .data_valid  (in_valid),
    .phase_valid (lectoure_dfts.phase_valid)
  );

  // ==========================================================================
  // Phases of the block
  // ==========================================================================

  int core_low_edges;
  int axi_low_edges;
  int accepted;
  int emitted;
  int quiet_cycles;
  int axi_quiet_cycles;
  bit after_reset;
  bit quiet;

  initial begin
    core_low_edges   = 0;
    axi_low_edges    = 0;
    accepted         = 0;
    emitted          = 0;
    quiet_cycles     = 0;
    axi_quiet_cycles = 0;
    after_reset      = 1'b1;
  end

  // The internal reset follows its pin within three edges. The block is idle
  // when every symbol taken has left, nothing is offered and nothing has
  // moved for a few cycles. Right after a reset it must be idle at once.
  // The AXI master drops its transfer when the AXI reset pin falls, while the
  // map port may still complete it, so a low pin counts as AXI traffic.
  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (!rst_n) begin
      accepted    = 0;
      emitted     = 0;
      after_reset = 1'b1;
    end
    if (in_valid && in_ready) begin
      after_reset = 1'b0;
      if (in_sos)
        accepted++;
    end
    if (out_valid && out_ready && out_eos)
      emitted++;

    quiet = rst_n && !in_valid && !(out_valid && out_ready) && accepted == emitted && source.idle();
    quiet_cycles     = quiet ? quiet_cycles + 1 : 0;
    axi_quiet_cycles = (axi.busy || !axi_rst_n) ? 0 : axi_quiet_cycles + 1;

    core_pin_edges = core_low_edges;
    core_reset     = core_low_edges >= 3;
    if (core_reset)
      checks_on = 1'b1;
    state_idle = quiet_cycles >= (after_reset ? 1 : SETTLE);
    gates_idle = state_idle && quiet_cycles >= GATE_SETTLE;
    map_quiet  = axi_quiet_cycles >= 2;
  end

  always @(negedge clk) begin
    if (checks_on) begin
      reset_cycles    += int'(core_reset);
      idle_cycles     += int'(state_idle);
      gate_cycles     += int'(gates_idle);
      axi_gate_cycles += int'(map_quiet);
    end
  end

  always @(posedge axi_clk) begin
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    axi_pin_edges = axi_low_edges;
    axi_reset     = axi_low_edges >= 3;
  end

  // Ports that each internal reset holds low from the cycle in which it
  // rises, sampled in that cycle and in the one before, to show where it rose
  bit core_ports_before;
  bit core_ports_after;
  bit irq_before;
  bit irq_after;

  always @(negedge clk) begin
    if (core_low_edges == 1)
      core_ports_before = in_ready || out_valid;
    if (core_low_edges == 2)
      core_ports_after = in_ready || out_valid;
    if (axi_low_edges == 1 && !axi_clk)
      irq_before = irq;
    if (axi_low_edges == 2 && axi_clk)
      irq_after = irq;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  longint watchdog_cycles;

  task automatic check_attached();
    int units = crossbars + generators + twiddles + multipliers + port_registers + xbar_registers +
                ctrl_registers + map_port_registers + regs_registers;
    if (banks != 8 || map_rams != 1 || port_clocks != 9)
      report_error($sformatf("checkers at %0d banks, %0d map macros and %0d port clock pairs, not 8, 1 and 9",
                             banks, map_rams, port_clocks));
    if (gates != 62 || gate_counts[UNIT_GATE] != 4 || gate_counts[BANK_PORT_GATE] != 16 ||
        gate_counts[MAP_ACCESS_GATE] != 1 || gate_counts[MAP_READ_GATE] != 1 ||
        gate_counts[CORE_REGISTER_GATE] != 32 || gate_counts[MAP_PORT_REGISTER_GATE] != 2 ||
        gate_counts[AXI_REGISTER_GATE] != 5 || gate_counts[CONFIG_GATE] != 1)
      report_error($sformatf({"checkers at %0d clock gates (%0d unit, %0d bank port, %0d map port 0,",
                              " %0d map port 1, %0d core register, %0d map port register, %0d AXI register,",
                              " %0d configuration), not 62 (4, 16, 1, 1, 32, 2, 5, 1)"}, gates,
                             gate_counts[UNIT_GATE], gate_counts[BANK_PORT_GATE], gate_counts[MAP_ACCESS_GATE],
                             gate_counts[MAP_READ_GATE], gate_counts[CORE_REGISTER_GATE],
                             gate_counts[MAP_PORT_REGISTER_GATE], gate_counts[AXI_REGISTER_GATE],
                             gate_counts[CONFIG_GATE]));
    // The simulator drops a bind to a missing module without a word, so the
    // RTL runs of make whitebox-test ask for the unit checkers by plusarg.
    if (units == 0 && $test$plusargs("require_units"))
      report_error("no unit checker attached, though +require_units was given");
    else if (units == 0)
      $display("NOTE: no unit hierarchy in the design, so only the macro and clock-gate checks apply");
    else if (crossbars != 1 || generators != 3 || twiddles != 1 || multipliers != 1)
      report_error($sformatf({"checkers at %0d crossbars, %0d generators, %0d twiddle units and %0d multipliers,",
                              " not 1, 3, 1 and 1"}, crossbars, generators, twiddles, multipliers));
    if (units > 0 && (port_registers != 8 || xbar_registers != 1 || ctrl_registers != 1 ||
                      map_port_registers != 1 || regs_registers != 1))
      report_error($sformatf({"register checkers at %0d bank ports, %0d crossbars, %0d controllers,",
                              " %0d map ports and %0d register files, not 8, 1, 1, 1 and 1"},
                             port_registers, xbar_registers, ctrl_registers, map_port_registers,
                             regs_registers));
  endtask

  task automatic end_run();
    $display("%s", $sformatf({"Checks applied in %0d cycles of core reset, %0d idle cycles,",
                              " %0d with the clock gates, %0d without AXI traffic and %0d products"},
                             reset_cycles, idle_cycles, gate_cycles, axi_gate_cycles, products));
    if (reset_cycles == 0 || idle_cycles == 0 || gate_cycles == 0 || axi_gate_cycles == 0 ||
        (multipliers > 0 && products == 0))
      report_error("a group of checks never applied");
    if (port_registers > 0) begin
      for (int group = 0; group < REGISTER_GROUPS; group++) begin
        $display("Gated registers of the %s: checked in %0d cycles", group_name(group), group_checks[group]);
        if (group_checks[group] == 0)
          report_error($sformatf("the check of the %s never applied", group_name(group)));
      end
    end
    for (int group = 0; group < PORT_GROUPS; group++) begin
      $display("Port clock edges of %s: %0d select, %0d trailing, %0d reset", port_group_name(group),
               port_edges[group][0], port_edges[group][1], port_edges[group][2]);
      for (int kind = 0; kind < EDGE_KINDS; kind++)
        if (port_edges[group][kind] == 0)
          report_error($sformatf("no %s edge of %s checked", edge_kind_name(kind), port_group_name(group)));
    end
    if (repeated_errors > 0)
      $display("%0d more errors of kinds already reported were not reported", repeated_errors);
    $display("Run %s ended at cycle %0d with %0d errors", test_name, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string message);
    report_error(message);
    end_run();
    forever @(posedge clk);
  endtask

  initial begin
    watchdog_cycles = 200_000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
  end

  always @(posedge clk)
    if (error_count > 200)
      fatal("too many errors");

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int tag;
  int map_writes_sent;

  initial begin
    tag             = 0;
    map_writes_sent = 0;
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi.write(address, data, resp);
    if (resp !== RESP_OKAY)
      report_error($sformatf("write of %h to %h answered %b", data, address, resp));
    if (address >= REG_MAP)
      map_writes_sent++;
  endtask

  // Both pins low from the start, then released together
  task automatic start_up();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge axi_clk);
    #1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    axi.checking = 1'b1;
    wait_cycles(16);
    read_after_start();
  endtask

  // A register read and a map write and read, so that the read registers
  // of the register file and of the map port load in every run. Block 127
  // lies outside every band that the runs allocate.
  task automatic read_after_start();
    logic [31:0] data;
    logic [1:0]  resp;
    axi.read(REG_PAGE0_SIZE, data, resp);
    if (resp !== RESP_OKAY || data !== 32'd100)
      report_error($sformatf("read of PAGE0_SIZE after the reset answered %h with %b", data, resp));
    reg_write(map_reg(0, 127), 32'hA5C3_0F96);
    axi.read(map_reg(0, 127), data, resp);
    if (resp !== RESP_OKAY || data !== 32'hA5C3_0F96)
      report_error($sformatf("map read of block 127 after the reset answered %h with %b", data, resp));
  endtask

  // Core reset pin low for the given number of clk edges
  task automatic core_reset_pulse(int edges);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    source.flush();
    wait_cycles(edges);
    #1;
    rst_n = 1'b1;
  endtask

  // One cluster over the whole band of page 0, which N_RB 100 fills exactly
  function automatic logic [31:0] band_entry(int block);
    logic [31:0] entry = MAP_ALLOC;
    if (block == 0)
      entry |= MAP_FIRST;
    if (block == BLOCKS - 1)
      entry |= MAP_LAST;
    return entry;
  endfunction

  task automatic program_band();
    for (int block = 0; block < BLOCKS; block++)
      reg_write(map_reg(0, block), band_entry(block));
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Pairs are queued between edges, so that the idle flags never miss them.
  task automatic send_symbol(int n_rb = BLOCKS, bit sof = 1'b0);
    logic [63:0] pairs [$];
    @(negedge clk);
    for (int n = 0; n < 6 * n_rb; n++)
      pairs.push_back({$urandom, $urandom});
    tag++;
    source.push_symbol(pairs, tag, sof);
  endtask

  // Waits until the given number of symbols has left since the last reset
  // and the block has been idle for a while.
  task automatic wait_idle(int symbols, int limit, string label);
    int waited = 0;
    @(negedge clk);
    while (emitted < symbols || quiet_cycles < 2 * SETTLE || !map_quiet) begin
      @(posedge clk);
      if (++waited > limit)
        fatal($sformatf("%s: block not idle after %0d cycles, %0d of %0d symbols out",
                        label, limit, emitted, symbols));
    end
  endtask

  task automatic wait_loaded(int limit, string label);
    int waited = 0;
    while (source.pairs_sent(tag) < 6 * BLOCKS) begin
      @(posedge clk);
      if (++waited > limit)
        fatal($sformatf("%s: symbol %0d not loaded after %0d cycles", label, tag, limit));
    end
  endtask

  // ==========================================================================
  // Selection counts
  // ==========================================================================

  int window_writes [8];
  int window_reads  [8];
  int window_map_writes;
  int window_map_reads;
  int window_sent;

  function automatic void open_window();
    foreach (window_writes[bank]) begin
      window_writes[bank] = bank_writes[bank];
      window_reads[bank]  = bank_reads[bank];
    end
    window_map_writes = map_writes;
    window_map_reads  = map_reads;
    window_sent       = map_writes_sent;
  endfunction

  // Every bank port is selected for whole symbols only, and the symbols,
  // all of N_RB blocks, fill exactly four banks each. The map macro is read
  // once per block of the band for each symbol and written once per map
  // write.
  function automatic void close_window(int symbols, string label, int n_rb = BLOCKS);
    int writes;
    int reads;
    int filled = 0;
    int whole  = bank_selections(n_rb);
    for (int bank = 0; bank < 8; bank++) begin
      writes = bank_writes[bank] - window_writes[bank];
      reads  = bank_reads[bank] - window_reads[bank];
      if (writes % whole != 0 || reads != writes)
        report_error($sformatf("%s: %s took %0d writes and %0d reads, not whole symbols of %0d each",
                               label, bank_names[bank], writes, reads, whole));
      else
        filled += writes / whole;
    end
    if (filled != 4 * symbols)
      report_error($sformatf("%s: bank selections make %0d bank loads, expected %0d for %0d symbols",
                             label, filled, 4 * symbols, symbols));
    if (map_reads - window_map_reads != BLOCKS * symbols)
      report_error($sformatf("%s: map macro read %0d times, expected %0d", label,
                             map_reads - window_map_reads, BLOCKS * symbols));
    if (map_writes - window_map_writes != map_writes_sent - window_sent)
      report_error($sformatf("%s: map macro written %0d times for %0d map writes", label,
                             map_writes - window_map_writes, map_writes_sent - window_sent));
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Two symbols with the second loading while the first computes, then one
  // alone, each drained to an idle block
  task automatic test_stream();
    start_up();
    open_window();
    program_band();
    send_symbol();
    send_symbol();
    wait_idle(2, 20000, "two symbols");
    close_window(2, "two symbols");

    open_window();
    send_symbol();
    wait_idle(3, 20000, "one symbol");
    close_window(1, "one symbol");
  endtask

  // A core reset of minimum length in the first pass of a symbol, then the
  // first cycles after it, then a symbol from the emptied block
  task automatic test_reset_core();
    start_up();
    open_window();
    program_band();
    send_symbol();
    wait_idle(1, 20000, "before the reset");
    close_window(1, "before the reset");

    send_symbol();
    wait_loaded(5000, "reset in pass 1");
    wait_cycles(60);
    core_reset_pulse(4);
    wait_cycles(2 * SETTLE);

    open_window();
    send_symbol();
    wait_idle(1, 20000, "after the reset");
    close_window(1, "after the reset");
  endtask

  // PAGE_FLIP across a core reset, seen at the ports. A symbol of page 0
  // computes while the next one, with in_sof, flips to page 1 and loads, so
  // the flip waits for the first symbol's last beat and irq, enabled for
  // PAGE_FLIP alone, stays low. A core reset of minimum length discards both
  // symbols, and the specification (Events and Interrupt) raises PAGE_FLIP
  // as the reset ends, with no symbol after it. irq must therefore rise
  // within FLIP_AFTER_RESET edges of the pin's release: three for the
  // internal reset to end (Resets) and six for the PAGE_FLIP path to irq.
  // A PAGE_FLIP left to wait for a discarded symbol never comes.
  localparam int FLIP_AFTER_RESET = 9;
  localparam int FLIP_WAIT_LIMIT  = 400;

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                             string label);
    logic [31:0] data;
    logic [1:0]  resp;
    axi.read(address, data, resp);
    if (resp !== RESP_OKAY || (data & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %h with %b, expected %h under mask %h",
                             label, address, data, resp, expected, mask));
  endtask

  task automatic test_flip_reset();
    int waited;
    start_up();
    program_band();
    send_symbol();
    wait_idle(1, 20000, "before the flip");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_FLIP));

    send_symbol();
    wait_loaded(5000, "symbol before the flip");
    send_symbol(BLOCKS, 1'b1);
    waited = 0;
    while (source.pairs_sent(tag) < 20) begin
      @(posedge clk);
      if (++waited > 5000)
        fatal("flipping symbol not taken after 5000 cycles");
    end
    read_expect(REG_STATUS, 32'h7, 32'hF, "STATUS with the flip pending");
    if (irq !== 1'b0)
      report_error($sformatf("irq is %b while the flip waits for a symbol in flight", irq));

    core_reset_pulse(4);
    waited = 0;
    while (irq !== 1'b1 && waited < FLIP_WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      report_error($sformatf("PAGE_FLIP not raised within %0d cycles after the core reset with the flip pending",
                             FLIP_WAIT_LIMIT));
    else if (waited > FLIP_AFTER_RESET)
      report_error($sformatf("PAGE_FLIP raised %0d edges after the core reset, later than %0d",
                             waited, FLIP_AFTER_RESET));
    else
      $display("NOTE PAGE_FLIP irq rose %0d edges after the core reset pin's release", waited);
    read_expect(REG_IRQ_STATUS, 32'(1 << IRQ_FLIP), 32'h1F, "IRQ_STATUS after the core reset");
    read_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after the core reset");
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // The emptied block flips back to page 0 with nothing in flight, so
    // PAGE_FLIP comes at once, and the symbol passes.
    open_window();
    send_symbol(BLOCKS, 1'b1);
    wait_idle(1, 20000, "after the reset");
    close_window(1, "after the reset");
    read_expect(REG_IRQ_STATUS, 32'((1 << IRQ_FLIP) | (1 << IRQ_DONE)), 32'h1F, "IRQ_STATUS after the last symbol");
    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after the last symbol");
  endtask

  // Every allowed size once, smallest first, each drained to an idle block.
  // The map allocates the whole band, so the mapper reads the first N_RB
  // blocks.
  task automatic test_sizes();
    int    sizes = 0;
    string label;
    start_up();
    program_band();
    for (int n_rb = 1; n_rb <= BLOCKS; n_rb++) begin
      if (!size_allowed(n_rb))
        continue;
      sizes++;
      label = $sformatf("N_RB %0d", n_rb);
      reg_write(REG_PAGE0_SIZE, 32'(n_rb));
      open_window();
      send_symbol(n_rb);
      wait_idle(sizes, 20000, label);
      close_window(1, label, n_rb);
    end
    if (sizes != SIZES)
      report_error($sformatf("%0d sizes sent, not %0d", sizes, SIZES));
  endtask

  // ==========================================================================
  // Reset cuts
  // ==========================================================================

  int         cut_counts [CUT_KINDS];
  int         cut_start  [CUT_KINDS];
  int         map_write_delay;
  int         map_read_delay;
  longint     read_edges     [$];
  logic [7:0] read_addresses [$];

  initial cut_counts = '{default: 0};

  function automatic void open_cuts();
    foreach (cut_start[kind])
      cut_start[kind] = cuts[kind];
  endfunction

  function automatic void close_cuts(string label, cut_kind_e aim, int other = -1);
    string list = "";
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      int added = cuts[kind] - cut_start[kind];
      cut_counts[kind] += added;
      if (added > 0)
        list = {list, $sformatf(", %0d %s", added, cut_kind_name(kind))};
    end
    $display("%s at cycle %0d%s", label, cycle, list);
    if (cuts[aim] == cut_start[aim])
      report_error($sformatf("%s: no %s", label, cut_kind_name(aim)));
    if (other >= 0 && cuts[other] == cut_start[other])
      report_error($sformatf("%s: no %s", label, cut_kind_name(other)));
  endfunction

  function automatic bit any_set(bit flags [8]);
    foreach (flags[index])
      if (flags[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // Mapper reads of the map RAM, by the edge that registers them. Called
  // 1 ns after each edge of clk, when the selects of the cycle before are
  // set.
  function automatic void track_map_reads();
    if (!map_read_now)
      return;
    read_edges.push_back(cycle);
    read_addresses.push_back(map_read_address);
    if (read_edges.size() > 3) begin
      void'(read_edges.pop_front());
      void'(read_addresses.pop_front());
    end
  endfunction

  // Edges between the last three mapper reads when they are evenly spaced
  // over consecutive words, else 0
  function automatic int read_spacing();
    int spacing;
    if (read_edges.size() < 3)
      return 0;
    spacing = int'(read_edges[1] - read_edges[0]);
    if (read_edges[2] - read_edges[1] != longint'(spacing) ||
        read_addresses[1] != read_addresses[0] + 8'd1 || read_addresses[2] != read_addresses[1] + 8'd1)
      return 0;
    return spacing;
  endfunction

  // The pin falls 1 ns after an edge and is sampled low first at the next
  // one, so the internal core reset acts first at the third edge from now.
  // The pin stays low for the minimum of four clk cycles.
  task automatic core_reset_now(string label);
    open_cuts();
    core_ports_before = 1'b0;
    core_ports_after  = 1'b1;
    rst_n = 1'b0;
    source.flush();
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
    if (!core_ports_before || core_ports_after)
      report_error($sformatf("%s: in_ready and out_valid do not fall at the second edge of the core reset pin",
                             label));
  endtask

  // The pin falls 1 ns after an AXI edge, and the internal AXI reset rises
  // at the second AXI edge from now. The pin stays low for the minimum of
  // four AXI cycles.
  task automatic axi_reset_now(string label);
    open_cuts();
    irq_before = 1'b0;
    irq_after  = 1'b1;
    axi_rst_n  = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    if (!irq_before || irq_after)
      report_error($sformatf("%s: irq does not fall at the second edge of the AXI reset pin", label));
  endtask

  // Edges from a map window access, started 1 ns after an AXI edge, to its
  // select at map port 0, with the mapper idle. The reset timing below
  // needs the select on an AXI edge.
  task automatic measure_map_delay(bit write, output int delay);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    string       access = "read";
    if (write)
      access = "write";
    @(posedge axi_clk);
    #1;
    start = cycle;
    delay = 0;
    fork
      if (write) begin
        reg_write(map_reg(0, 0), band_entry(0));
      end else begin
        axi.read(map_reg(0, 0), data, resp);
        if (resp !== RESP_OKAY || data !== band_entry(0))
          report_error($sformatf("map read of block 0 answered %h with %b", data, resp));
      end
      while (delay == 0) begin
        @(posedge clk);
        #1;
        if (map_access_now)
          delay = int'(cycle - start);
      end
    join
    $display("Map %s selected %0d edges after the AXI call", access, delay);
    if (delay % 2 != 0 || delay < 6)
      fatal($sformatf("map %s selected %0d edges after the AXI call, not on an AXI edge at least 6 edges later",
                      access, delay));
  endtask

  // Core reset once bank writes and reads have run for 16 cycles, so that
  // both are still running when it acts
  task automatic cut_bank_access(string label);
    int steady = 0;
    int waited = 0;
    while (steady < 16) begin
      @(posedge clk);
      #1;
      steady = (any_set(bank_write_now) && any_set(bank_read_now)) ? steady + 1 : 0;
      if (++waited > 5000)
        fatal($sformatf("%s: no steady bank traffic after %0d cycles", label, waited));
    end
    core_reset_now(label);
    close_cuts(label, CUT_BANK_WRITE, CUT_BANK_READ);
  endtask

  // Core reset acting first at the edge of the next mapper read but one
  task automatic cut_map_read(string label);
    int spacing;
    int waited = 0;
    read_edges.delete();
    read_addresses.delete();
    forever begin
      @(posedge clk);
      #1;
      track_map_reads();
      spacing = read_spacing();
      if (spacing > 0 && (cycle + 3 - read_edges[2]) % spacing == 0)
        break;
      if (++waited > 5000)
        fatal($sformatf("%s: no steady mapper reads after %0d cycles", label, waited));
    end
    core_reset_now(label);
    close_cuts(label, CUT_MAP_READ);
  endtask

  // A map write to the word that the mapper reads at the same edge waits
  // one edge, which moves its select off the AXI edges to where the AXI
  // reset acts first. The write is started so that its select meets a
  // mapper read, and the internal AXI reset rises at that edge.
  task automatic cut_map_write(string label);
    longint      target = 0;
    int          block  = 0;
    int          spacing;
    int          waited = 0;
    logic [1:0]  resp;
    read_edges.delete();
    read_addresses.delete();
    while (target == 0) begin
      @(posedge clk);
      #1;
      track_map_reads();
      spacing = read_spacing();
      if (axi_clk && spacing > 0 && (cycle + map_write_delay - read_edges[2]) % spacing == 0) begin
        target = cycle + map_write_delay;
        block  = int'(read_addresses[2]) + int'((target - read_edges[2]) / spacing);
      end
      if (++waited > 5000)
        fatal($sformatf("%s: no steady mapper reads after %0d cycles", label, waited));
    end
    if (block >= BLOCKS)
      fatal($sformatf("%s: mapper past the band before the write", label));

    // The reset ends the write, which then has no response.
    fork
      axi.write(map_reg(0, block), band_entry(block), resp);
      begin
        while (cycle < target - 4) begin
          @(posedge clk);
          #1;
        end
        axi_reset_now(label);
      end
    join
    close_cuts(label, CUT_MAP_ACCESS_WRITE);
  endtask

  // A map read is never held, so its select always falls on an AXI edge.
  // The internal AXI reset rises at that edge and acts first at the read's
  // trailing edge.
  task automatic trail_map_read(string label);
    longint      target;
    logic [31:0] data;
    logic [1:0]  resp;
    @(posedge axi_clk);
    #1;
    target = cycle + map_read_delay;
    fork
      axi.read(map_reg(0, 1), data, resp);
      begin
        while (cycle < target - 4) begin
          @(posedge clk);
          #1;
        end
        axi_reset_now(label);
      end
    join
    close_cuts(label, CUT_MAP_ACCESS_READ);
  endtask

  // registers that the AXI reset returns to their defaults
  task automatic program_after_axi_reset();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_DONE));
  endtask

  task automatic resume(int symbols, string label);
    open_window();
    send_symbol();
    wait_idle(symbols, 20000, label);
    close_window(1, label);
  endtask

  // Each reset is timed from the selects at the macro pins to act first on
  // an access, and a whole symbol follows it. The first symbol's done event
  // keeps irq high, which shows where the AXI reset rises.
  task automatic test_reset_cut();
    start_up();
    program_band();
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_DONE));
    measure_map_delay(1'b1, map_write_delay);
    measure_map_delay(1'b0, map_read_delay);
    resume(1, "first symbol");

    // core reset in pass 1
    send_symbol();
    wait_loaded(5000, "bank cut");
    cut_bank_access("core reset on bank writes and reads");
    wait_cycles(2 * SETTLE);
    resume(1, "after the bank cut");

    // core reset in the drain
    send_symbol();
    cut_map_read("core reset on a mapper read");
    wait_cycles(2 * SETTLE);
    resume(1, "after the mapper read cut");

    // AXI reset in the drain, which completes with its descriptor
    send_symbol();
    cut_map_write("AXI reset on a held map write");
    wait_idle(2, 20000, "drain after the map write cut");
    program_after_axi_reset();
    resume(3, "after the map write cut");

    // AXI reset after a map read
    trail_map_read("AXI reset after a map read");
    program_after_axi_reset();
    resume(4, "after the map read trail");

    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      $display("Reset cuts: %0d %s", cut_counts[kind], cut_kind_name(kind));
      if (cut_counts[kind] == 0)
        report_error($sformatf("no %s", cut_kind_name(kind)));
    end
  endtask

  initial begin
    test_name = "stream";
    void'($value$plusargs("test=%s", test_name));
    #1;
    check_attached();
    case (test_name)
      "stream":     test_stream();
      "reset_core": test_reset_core();
      "sizes":      test_sizes();
      "reset_cut":  test_reset_cut();
      "flip_reset": test_flip_reset();
      default:      fatal($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
