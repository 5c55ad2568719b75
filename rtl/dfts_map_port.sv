// ============================================================================
// dfts_map_port.sv  Map RAM port 0 for register accesses
// ============================================================================

module dfts_map_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // request from dfts_regs, held until map_ack
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic [3:0]  map_wstrb,
  output logic        map_ack,
  output logic [31:0] map_rdata,

  // mapper read on port 1
  input  logic        m_rd_en,
  input  logic [7:0]  m_rd_addr,

  // port 0 of dfts_sram_256x32
  output logic        ram_en,
  output logic        ram_we,
  output logic [3:0]  ram_wstrb,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  logic pending;
  logic issued;
  logic start;
  logic hold;
  logic request_clk;
  logic read_data_clk;

  // ==========================================================================
  // Access issue
  // ==========================================================================

  assign start = map_req & ~map_ack & ~pending & ~issued;

  // A write to the word that the mapper reads at the same edge waits, because
  // the macro resolves both on one falling edge and the read result would be
  // undefined. The mapper then reads the old entry.
  assign hold   = ram_we & m_rd_en & (m_rd_addr == ram_addr);
  assign ram_en = pending & ~hold;

  // The load enables stay on the registers behind each clock gate, so a gate
  // that opens too often changes no state.
  dfts_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      ram_we    <= map_we;
      ram_wstrb <= map_wstrb;
      ram_addr  <= map_addr;
      ram_wdata <= map_wdata;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      issued  <= 1'b0;
      map_ack <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end
      if (ram_en) begin
        pending <= 1'b0;
        issued  <= 1'b1;
      end
      if (issued) begin
        issued  <= 1'b0;
        map_ack <= 1'b1;
      end
      if (map_ack && !map_req) begin
        map_ack <= 1'b0;
      end
    end
  end

  // Read data leaves the macro after the falling edge, so it is taken at the
  // rising edge that follows the issue.
  dfts_clock_gate u_read_data_clock_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (issued && !ram_we) begin
      map_rdata <= ram_rdata;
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

  same_word_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(ram_en && ram_we && m_rd_en && (m_rd_addr == ram_addr))
  );

`endif

endmodule
