// ============================================================================
// scan_tb.sv  Scan shift through the eight chains
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int      CHAINS            = 8;
  localparam int      PATTERN_BITS      = 64;
  localparam int      TAIL_BITS         = 8;
  localparam realtime SHIFT_HALF_PERIOD = 20ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         shift_clk;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_sos;
  logic         out_eos;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Both clock ports take the shift clock, resets are released and the
  // functional inputs are held at 0.
  lectoure_dfts dut (
    .clk           (shift_clk),
    .axi_clk       (shift_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (64'd0),
    .in_sos        (1'b0),
    .in_eos        (1'b0),
    .in_sof        (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_sos       (out_sos),
    .out_eos       (out_eos),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    shift_clk = 1'b0;
    forever begin
      #(SHIFT_HALF_PERIOD);
      shift_clk = ~shift_clk;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own pattern from a 32-bit LFSR. Bit 0 is always 1 and
  // marks the arrival after the zeros of the flush.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [31:0]             lfsr;
    logic [PATTERN_BITS-1:0] bits;
    lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    bits = '0;
    for (int k = 0; k < PATTERN_BITS; k++) begin
      bits[k] = lfsr[0];
      lfsr    = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  // ==========================================================================
  // Shift and analysis
  // ==========================================================================

  // A bit applied before rising edge c leaves a chain of n flops after edge
  // c+n-1, and the outputs are sampled at the falling edge after each rising
  // edge.
  int          length_limit;
  int          flush_cycles;
  int          total_cycles;
  int          failures;
  logic [CHAINS-1:0] history [];

  // Failures are printed rather than raised, so that one chain does not stop
  // the analysis of the others.
  task automatic fail(int chain, string message);
    failures++;
    $display("scan: chain %0d FAIL %s", chain, message);
  endtask

  task automatic analyse(int chain);
    logic polarity;
    int   arrival;
    int   length;

    // the flushed zeros, or ones behind an odd number of inverters
    polarity = history[flush_cycles - 1][chain];
    if ($isunknown(polarity)) begin
      fail(chain, "is unknown after the flush");
      return;
    end

    arrival = -1;
    for (int cycle = flush_cycles - 1; cycle < flush_cycles + length_limit; cycle++) begin
      if ($isunknown(history[cycle][chain])) begin
        fail(chain, $sformatf("is unknown at cycle %0d", cycle));
        return;
      end
      if (history[cycle][chain] != polarity) begin
        arrival = cycle;
        break;
      end
    end
    if (arrival < 0) begin
      fail(chain, $sformatf("passed no pattern within %0d cycles", length_limit));
      return;
    end
    length = arrival - flush_cycles + 1;

    for (int k = 0; k < PATTERN_BITS + TAIL_BITS; k++) begin
      logic expected;
      logic seen;
      expected = (k < PATTERN_BITS) ? pattern[chain][k] ^ polarity : polarity;
      seen     = history[arrival + k][chain];
      if (seen !== expected) begin
        fail(chain, $sformatf("of length %0d gave %b for pattern bit %0d, expected %b",
                              length, seen, k, expected));
        return;
      end
    end

    if (polarity) begin
      $display("scan: chain %0d length %0d inverted", chain, length);
    end else begin
      $display("scan: chain %0d length %0d", chain, length);
    end
  endtask

  initial begin
    if (!$value$plusargs("length_limit=%d", length_limit) || length_limit < 1) begin
      $fatal(1, "scan: +length_limit=N is required");
    end
    flush_cycles = length_limit;
    total_cycles = flush_cycles + length_limit + PATTERN_BITS + TAIL_BITS;
    history      = new[total_cycles];
    failures     = 0;
    scan_in      = '0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = make_pattern(chain);
      for (int other = 0; other < chain; other++) begin
        if (pattern[other] == pattern[chain]) begin
          $fatal(1, "scan: chains %0d and %0d share a pattern", other, chain);
        end
      end
    end

    // flush, pattern, zeros
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush_cycles && cycle < flush_cycles + PATTERN_BITS) begin
          scan_in[chain] = pattern[chain][cycle - flush_cycles];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      history[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      analyse(chain);
    end

    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL");
    end
    $finish;
  end

endmodule
