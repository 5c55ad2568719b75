// ============================================================================
// dfts_output.sv  Output FIFO with credits and symbol markers
// ============================================================================

module dfts_output (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // mapper beats
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic          beat_sos,
  input  logic          beat_eos,
  output logic          credit,

  // IFFT stream
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_sos,
  output logic          out_eos,

  // events
  output logic          ev_done
);

  // The output register is the sixteenth place of the FIFO.
  localparam int ENTRIES = 15;

  typedef struct packed {
    logic [127:0] data;
    logic         sos;
    logic         eos;
  } entry_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clk;
  logic       clock_enable;
  logic       valid_q;
  logic [3:0] count;

  assign clock_enable = rst | beat_valid | valid_q | (count != 4'd0) | credit | ev_done;

  dfts_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // FIFO
  // ==========================================================================

  entry_t     buffer [0:ENTRIES-1];
  entry_t     oldest;
  entry_t     incoming;
  logic [3:0] head;
  logic [3:0] tail;
  logic       take;
  logic       load;
  logic       bypass;
  logic       push;
  logic       pop;

  assign incoming = '{data: beat_data, sos: beat_sos, eos: beat_eos};
  assign take     = out_valid & out_ready;
  assign load     = ~valid_q | take;
  assign pop      = load & (count != 4'd0);
  assign bypass   = load & (count == 4'd0) & beat_valid;
  assign push     = beat_valid & ~bypass;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head  <= 4'd0;
      tail  <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        tail <= (tail == 4'(ENTRIES - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (pop) begin
        head <= (head == 4'(ENTRIES - 1)) ? 4'd0 : head + 4'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && tail == 4'(i)) begin
        buffer[i] <= incoming;
      end
    end
  end

  always_comb begin
    oldest = buffer[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (head == 4'(i)) begin
        oldest = buffer[i];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The markers are reset, so that no port flag is unknown after reset.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      out_sos <= 1'b0;
      out_eos <= 1'b0;
      credit  <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= pop | bypass;
      end
      if (pop) begin
        out_sos <= oldest.sos;
        out_eos <= oldest.eos;
      end else if (bypass) begin
        out_sos <= incoming.sos;
        out_eos <= incoming.eos;
      end
      credit  <= take;
      ev_done <= take & out_eos;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      out_data <= oldest.data;
    end else if (bypass) begin
      out_data <= incoming.data;
    end
  end

  // Nothing is offered during the core reset, including its first cycle.
  assign out_valid = valid_q & ~rst;

  // ==========================================================================
  // Assertions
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

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    push |-> (count < 4'(ENTRIES)) || pop);

`endif

endmodule
