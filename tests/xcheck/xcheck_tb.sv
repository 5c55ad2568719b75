// ============================================================================
// xcheck_tb.sv  Four-state check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_HALF_PERIOD   = 6.25ns;
  localparam int      CORE_RESET_CYCLES = 4;
  localparam int      AXI_RESET_CYCLES  = 4;
  localparam int      IDLE_CYCLES       = 300;
  localparam int      SYMBOL_PAIRS      = 6;
  localparam int      SYMBOL_BEATS      = 300;
  localparam int      TIMEOUT_CYCLES    = 20000;

  // register offsets
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_PAGE0_SIZE = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h100;
  localparam logic [11:0] ADDR_MAP        = 12'h400;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // ALLOC, FIRST and LAST of cluster 0
  localparam logic [31:0] MAP_ONE_BLOCK = 32'h0000_000D;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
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
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of clk, so its rising edges fall on
  // every second one of clk.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_HALF_PERIOD);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_HALF_PERIOD);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Control output check
  // ==========================================================================

  // Outputs are sampled at the falling edge of clk, where every port that
  // changes on a rising edge of either clock is settled.
  bit checking;
  int checked_cycles;
  int unknown_cycles;
  int failures;

  task automatic report_unknown(string name, logic [7:0] value);
    if ($isunknown(value) && unknown_cycles < 20) begin
      $error("xcheck: %s is %0b at %0t", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({in_ready, out_valid, out_sos, out_eos,
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                      s_axi_arready, s_axi_rvalid, s_axi_rresp, irq, scan_out})) begin
        report_unknown("in_ready", 8'(in_ready));
        report_unknown("out_valid", 8'(out_valid));
        report_unknown("out_sos", 8'(out_sos));
        report_unknown("out_eos", 8'(out_eos));
        report_unknown("s_axi_awready", 8'(s_axi_awready));
        report_unknown("s_axi_wready", 8'(s_axi_wready));
        report_unknown("s_axi_bvalid", 8'(s_axi_bvalid));
        report_unknown("s_axi_bresp", 8'(s_axi_bresp));
        report_unknown("s_axi_arready", 8'(s_axi_arready));
        report_unknown("s_axi_rvalid", 8'(s_axi_rvalid));
        report_unknown("s_axi_rresp", 8'(s_axi_rresp));
        report_unknown("irq", 8'(irq));
        report_unknown("scan_out", scan_out);
        unknown_cycles++;
      end
    end
  end

  task automatic fail(string message);
    failures++;
    $error("xcheck: %s at %0t", message, $realtime);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change at falling edges and ready or valid seen there is taken at
  // the next rising edge. bready and rready stay high.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    bit address_taken;
    bit data_taken;

    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    for (int cycle = 0; s_axi_awvalid || s_axi_wvalid; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("write to 0x%03h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      address_taken = s_axi_awready === 1'b1;
      data_taken    = s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end

    for (int cycle = 0; s_axi_bvalid !== 1'b1; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("no write response from 0x%03h", address));
        return;
      end
      @(negedge axi_clk);
    end
    if (s_axi_bresp !== response) begin
      fail($sformatf("write to 0x%03h gave response %b", address, s_axi_bresp));
    end
    @(negedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] expected, logic [1:0] response);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    for (int cycle = 0; s_axi_arready !== 1'b1; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("read of 0x%03h not taken", address));
        s_axi_arvalid = 1'b0;
        return;
      end
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;

    for (int cycle = 0; s_axi_rvalid !== 1'b1; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("no read response from 0x%03h", address));
        return;
      end
      @(negedge axi_clk);
    end
    if (s_axi_rresp !== response || s_axi_rdata !== expected) begin
      fail($sformatf("read of 0x%03h gave %h, response %b", address, s_axi_rdata, s_axi_rresp));
    end
    @(negedge axi_clk);
  endtask

  // ==========================================================================
  // Symbol source and sink
  // ==========================================================================

  task automatic send_symbol();
    for (int pair = 0; pair < SYMBOL_PAIRS; pair++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sos   = (pair == 0);
      in_eos   = (pair == SYMBOL_PAIRS - 1);
      in_sof   = 1'b0;
      in_data  = {16'(-100 * pair), 16'(200 + pair), 16'(300 - pair), 16'(1000 * pair)};
      for (int cycle = 0; in_ready !== 1'b1; cycle++) begin
        if (cycle == 1000) begin
          fail($sformatf("pair %0d not taken", pair));
          in_valid = 1'b0;
          return;
        end
        @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sos   = 1'b0;
    in_eos   = 1'b0;
  endtask

  int beats;

  always @(negedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_sos !== (beats % SYMBOL_BEATS == 0)) begin
        fail($sformatf("out_sos is %b on beat %0d", out_sos, beats));
      end
      if (out_eos !== (beats % SYMBOL_BEATS == SYMBOL_BEATS - 1)) begin
        fail($sformatf("out_eos is %b on beat %0d", out_eos, beats));
      end
      beats++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 0);
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    in_valid      = 1'b0;
    in_data       = '0;
    in_sos        = 1'b0;
    in_eos        = 1'b0;
    in_sof        = 1'b0;
    out_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    checking      = 1'b0;

    // resets at their minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #1 axi_rst_n = 1'b1;
      end
    join

    repeat (3) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: checking from %0t", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // register accesses
    axi_read(ADDR_CTRL, 32'd0, RESP_OKAY);
    axi_read(ADDR_STATUS, 32'd0, RESP_OKAY);
    axi_read(ADDR_UNMAPPED, 32'd0, RESP_SLVERR);
    axi_write(ADDR_UNMAPPED, 32'hFFFF_FFFF, RESP_SLVERR);
    axi_write(ADDR_PAGE0_SIZE, 32'd1, RESP_OKAY);
    axi_read(ADDR_PAGE0_SIZE, 32'd1, RESP_OKAY);
    axi_write(ADDR_MAP, MAP_ONE_BLOCK, RESP_OKAY);
    axi_read(ADDR_MAP, MAP_ONE_BLOCK, RESP_OKAY);
    axi_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY);
    axi_write(ADDR_CTRL, 32'h1, RESP_OKAY);

    // one 12-point symbol
    fork
      send_symbol();
      begin
        for (int cycle = 0; beats < SYMBOL_BEATS; cycle++) begin
          if (cycle == TIMEOUT_CYCLES) begin
            fail($sformatf("%0d of %0d beats after %0d cycles", beats, SYMBOL_BEATS, cycle));
            break;
          end
          @(posedge clk);
        end
      end
    join

    // DONE interrupt and its clear
    for (int cycle = 0; irq !== 1'b1; cycle++) begin
      if (cycle == 100) begin
        fail("no DONE interrupt");
        break;
      end
      @(negedge axi_clk);
    end
    axi_read(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
    axi_write(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY);
    repeat (4) @(negedge axi_clk);
    if (irq !== 1'b0) begin
      fail("irq still set after clear");
    end

    repeat (50) @(posedge clk);
    checking = 1'b0;

    if (checked_cycles < IDLE_CYCLES) begin
      fail($sformatf("only %0d cycles checked", checked_cycles));
    end
    $display("xcheck: %0d cycles checked, %0d with an unknown control output, %0d beats, %0d other failures",
             checked_cycles, unknown_cycles, beats, failures);
    if (unknown_cycles == 0 && failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

endmodule
