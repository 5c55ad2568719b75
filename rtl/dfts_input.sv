// ============================================================================
// dfts_input.sv  Symbol intake, descriptor capture, bank writes
// ============================================================================

module dfts_input
  import dfts_pkg::*;
  import dfts_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // modulation mapper stream
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_data,
  input  logic              in_sos,
  input  logic              in_eos,
  input  logic              in_sof,

  // register values
  input  logic              enable,
  input  logic [6:0]        page_size  [0:1],
  input  logic [15:0]       page_gain0 [0:1],
  input  logic [15:0]       page_gain1 [0:1],
  input  logic [191:0]      taper,

  // set control
  input  logic              cur_page,
  output logic              flip,
  input  logic              load_free,
  output logic              load_done,
  output desc_t             load_desc,

  // write requests to the load set, sample 2n in index 0
  output logic [1:0]        wr_en,
  output logic [1:0][1:0]   wr_bank,
  output logic [1:0][8:0]   wr_word,
  output logic [1:0][31:0]  wr_data,

  // events
  output logic              ev_len_err,
  output logic              ev_size_err,
  output logic              ev_marker_err
);

  // digits d_P (index 0) up to d_2 of the word counter
  localparam int DIGITS = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_DISCARD,
    STATE_HOLD
  } state_t;

  typedef struct packed {
    logic [DIGITS-1:0][2:0] digit;
    logic [8:0]             word;
    logic [1:0]             top;
  } count_t;

  typedef logic [DIGITS-1:0][2:0] limit_t;

  // ==========================================================================
  // Index arithmetic
  // ==========================================================================

  function automatic logic [2:0] radix_limit(input logic [1:0] code);
    case (code)
      RADIX_4: return 3'd3;
      RADIX_2: return 3'd1;
      RADIX_3: return 3'd2;
      default: return 3'd4;
    endcase
  endfunction

  // Largest value of each word digit, from the least significant pass down
  // to pass 2. Digits above the plan stay at zero.
  function automatic limit_t digit_limits(input plan_t plan);
    limit_t limit;
    limit = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int pass = 1; pass < 6; pass++) begin
        if (pass + j + 1 == int'(plan.passes)) begin
          limit[j] = radix_limit(plan.radix[2*pass +: 2]);
        end
      end
    end
    return limit;
  endfunction

  // Sample index plus two. The least significant radix is 3 or 5, so its
  // digit carries at most once.
  function automatic count_t advance(input count_t count, input limit_t limit,
                                     input logic [8:0] quarter);
    count_t     next;
    logic       carry;
    logic [3:0] low;
    logic [9:0] word;
    next = count;
    low = {1'b0, count.digit[0]} + 4'd2;
    carry = low > {1'b0, limit[0]};
    if (carry) begin
      next.digit[0] = 3'(low - {1'b0, limit[0]} - 4'd1);
    end else begin
      next.digit[0] = low[2:0];
    end
    for (int j = 1; j < DIGITS; j++) begin
      if (carry) begin
        if (count.digit[j] == limit[j]) begin
          next.digit[j] = 3'd0;
        end else begin
          next.digit[j] = count.digit[j] + 3'd1;
          carry = 1'b0;
        end
      end
    end
    word = {1'b0, count.word} + 10'd2;
    if (word >= {1'b0, quarter}) begin
      next.word = 9'(word - {1'b0, quarter});
      next.top  = count.top + 2'd1;
    end else begin
      next.word = word[8:0];
    end
    return next;
  endfunction

  function automatic logic [1:0] bank_of(input count_t count);
    logic [1:0] sum;
    sum = count.top;
    for (int j = 0; j < DIGITS; j++) begin
      sum = sum + count.digit[j][1:0];
    end
    return sum;
  endfunction

  // Samples 2 and 3 of a symbol. The last radix is 3 or 5, and sample 3
  // carries into d_(P-1), or into d_1 for the 12-point plan (4, 3).
  function automatic count_t odd_start(input plan_t plan);
    count_t     count;
    logic [1:0] last;
    last = RADIX_3;
    for (int pass = 1; pass < 6; pass++) begin
      if (pass + 1 == int'(plan.passes)) begin
        last = plan.radix[2*pass +: 2];
      end
    end
    count = '0;
    if (last == RADIX_5) begin
      count.digit[0] = 3'd3;
      count.word     = 9'd3;
    end else if (plan.passes == 3'd2) begin
      count.top      = 2'd1;
    end else begin
      count.digit[1] = 3'd1;
      count.word     = 9'd3;
    end
    return count;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic   gated_clk;
  logic   clock_enable;
  state_t state;

  assign clock_enable = rst | in_valid | (state == STATE_HOLD) | load_done | flip
                      | wr_en[0] | ev_len_err | ev_size_err | ev_marker_err;

  dfts_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Descriptor capture
  // ==========================================================================

  desc_t      page_desc  [0:1];
  limit_t     page_limit [0:1];
  count_t     page_odd   [0:1];
  logic       capture_page;
  desc_t      capture_desc;
  desc_t      symbol_desc;

  // Both pages are prepared ahead, so in_sof only selects between them.
  for (genvar p = 0; p < 2; p++) begin : g_page
    plan_t plan;

    assign plan = plan_lookup(page_size[p]);

    always_comb begin
      page_desc[p].zero  = ~plan.valid;
      page_desc[p].page  = 1'(p);
      page_desc[p].n_rb  = page_size[p];
      page_desc[p].gain0 = page_gain0[p];
      page_desc[p].gain1 = page_gain1[p];
      page_desc[p].taper = taper;
      page_desc[p].plan  = plan;
    end

    assign page_limit[p] = digit_limits(plan);
    assign page_odd[p]   = odd_start(plan);
  end

  // dfts_ctrl applies a flip one edge after the pulse, so a pending pulse
  // still counts here.
  assign capture_page = cur_page ^ flip ^ in_sof;
  assign capture_desc = page_desc[capture_page];

  // ==========================================================================
  // Intake control
  // ==========================================================================

  logic        transfer;
  logic        can_start;
  logic        take_first;
  logic        start;
  logic        start_eos;
  desc_t       start_desc;
  logic        store;
  logic        last_pair;
  logic        close;
  logic        close_zero;
  logic        to_hold;
  logic        to_eos;
  state_t      state_next;
  logic        ready_next;

  logic [63:0] hold_data;
  logic        hold_eos;
  logic        discard_to_eos;
  logic [9:0]  pairs_left;
  logic        load_zero;
  logic        load_page;
  count_t      even;
  count_t      odd;
  count_t      held_odd;
  limit_t      limit;

  assign transfer   = in_valid & in_ready;
  assign can_start  = enable & load_free & ~load_done;
  assign take_first = transfer & in_sos;
  assign start_desc = (state == STATE_HOLD) ? symbol_desc : capture_desc;
  assign start_eos  = (state == STATE_HOLD) ? hold_eos : in_eos;
  assign last_pair  = (pairs_left == 10'd1);

  always_comb begin
    state_next = state;
    start      = 1'b0;
    store      = 1'b0;
    close      = 1'b0;
    close_zero = 1'b0;
    to_hold    = 1'b0;
    to_eos     = discard_to_eos;

    // in_ready was loaded from can_start one edge earlier, so a first pair
    // taken while idle starts even if ENABLE has fallen since. Only
    // load_done ends load_free, and it cannot rise while idle.
    case (state)
      STATE_IDLE,
      STATE_DISCARD: begin
        if (take_first) begin
          if (can_start || state == STATE_IDLE) begin
            start = 1'b1;
          end else begin
            to_hold = 1'b1;
          end
        end else if (transfer && in_eos && discard_to_eos) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_LOAD: begin
        if (take_first) begin
          close      = 1'b1;
          close_zero = 1'b1;
          to_hold    = 1'b1;
        end else if (transfer) begin
          store = 1'b1;
          if (last_pair || in_eos) begin
            close      = 1'b1;
            close_zero = ~(last_pair & in_eos);
            state_next = in_eos ? STATE_IDLE : STATE_DISCARD;
            to_eos     = 1'b0;
          end
        end
      end
      default: begin
        if (can_start) begin
          start = 1'b1;
        end
      end
    endcase

    if (to_hold) begin
      state_next = STATE_HOLD;
    end

    // A symbol of a disallowed size stores nothing and is handed over at
    // once. A first pair with in_eos is a length error.
    if (start) begin
      close      = start_desc.zero | start_eos;
      close_zero = close;
      if (start_eos) begin
        state_next = STATE_IDLE;
      end else if (start_desc.zero) begin
        state_next = STATE_DISCARD;
        to_eos     = 1'b1;
      end else begin
        state_next = STATE_LOAD;
      end
    end

    case (state_next)
      STATE_LOAD,
      STATE_DISCARD: ready_next = 1'b1;
      STATE_HOLD:    ready_next = 1'b0;
      default:       ready_next = can_start & ~close;
    endcase
  end

  // in_ready stays on the free clock, because it follows enable and
  // load_free while the unit itself is idle.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign in_ready = ready_q & ~rst;

  // ==========================================================================
  // State and events
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state          <= STATE_IDLE;
      discard_to_eos <= 1'b0;
      flip           <= 1'b0;
      load_done      <= 1'b0;
      load_zero      <= 1'b0;
      load_page      <= 1'b0;
      ev_len_err     <= 1'b0;
      ev_size_err    <= 1'b0;
      ev_marker_err  <= 1'b0;
    end else begin
      state          <= state_next;
      discard_to_eos <= to_eos;
      flip           <= take_first & in_sof;
      load_done      <= close;
      if (close) begin
        load_zero <= close_zero;
        load_page <= (state == STATE_LOAD) ? symbol_desc.page : start_desc.page;
      end
      ev_len_err     <= close & ~(start & start_desc.zero) & close_zero;
      ev_size_err    <= start & start_desc.zero;
      ev_marker_err  <= transfer & ~in_sos & (in_sof | (state == STATE_IDLE));
    end
  end

  always_comb begin
    load_desc      = symbol_desc;
    load_desc.zero = load_zero;
    load_desc.page = load_page;
  end

  // ==========================================================================
  // Descriptor and held pair
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (take_first) begin
      symbol_desc <= capture_desc;
    end
    if (to_hold) begin
      hold_data <= in_data;
      hold_eos  <= in_eos;
    end
  end

  // ==========================================================================
  // Sample counters
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (take_first) begin
      limit      <= page_limit[capture_page];
      held_odd   <= page_odd[capture_page];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      pairs_left    <= {start_desc.plan.quarter, 1'b1} - 10'd2;
      even          <= '0;
      even.digit[0] <= 3'd2;
      even.word     <= 9'd2;
      odd           <= (state == STATE_HOLD) ? held_odd : page_odd[capture_page];
    end else if (store) begin
      pairs_left    <= pairs_left - 10'd1;
      even          <= advance(even, limit, symbol_desc.plan.quarter);
      odd           <= advance(odd, limit, symbol_desc.plan.quarter);
    end
  end

  // ==========================================================================
  // Write requests
  // ==========================================================================

  logic write_first;

  assign write_first = start & ~start_desc.zero;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_en <= 2'b00;
    end else begin
      wr_en <= {2{write_first | store}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_first) begin
      wr_bank    <= {2'd1, 2'd0};
      wr_word    <= {9'd1, 9'd0};
      wr_data    <= (state == STATE_HOLD) ? hold_data : in_data;
    end else if (store) begin
      wr_bank[0] <= bank_of(even);
      wr_bank[1] <= bank_of(odd);
      wr_word[0] <= even.word;
      wr_word[1] <= odd.word;
      wr_data    <= in_data;
    end
  end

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

  a_banks_differ: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    wr_en[0] |-> (wr_bank[0] != wr_bank[1]));

  a_no_transfer_in_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (state == STATE_HOLD) |-> !in_ready);

`endif

endmodule
