// ============================================================================
// dfts_mapper.sv  Natural-order read, gain and taper, band scatter
// ============================================================================

module dfts_mapper
  import dfts_pkg::*;
  import dfts_tables_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // set control
  input  logic          drain_start,
  input  desc_t         drain_desc,
  output logic          drain_done,

  // map RAM port 1
  output logic          m_rd_en,
  output logic [7:0]    m_rd_addr,
  input  logic [31:0]   m_rd_data,

  // read crossbar
  output logic          rd_en,
  output logic [8:0]    rd_word,
  output logic [1:0]    rd_bank,
  input  logic          rd_valid,
  input  logic [127:0]  rd_data,

  // output unit
  output logic          beat_valid,
  output logic [127:0]  beat_data,
  output logic          beat_sos,
  output logic          beat_eos,
  input  logic          credit
);

  // digits e_2 (index 0) up to e_6 of the group index m
  localparam int DIGITS      = 5;
  localparam int LAST_BLOCK  = 99;
  localparam int CREDITS     = 16;

  // map entry fields
  localparam int MAP_ALLOC   = 0;
  localparam int MAP_CLUSTER = 1;
  localparam int MAP_FIRST   = 2;
  localparam int MAP_LAST    = 3;

  typedef logic [DIGITS-1:0][2:0] digits_t;
  typedef logic [DIGITS-1:0][8:0] terms_t;

  typedef struct packed {
    logic       read;
    logic       sos;
    logic       eos;
    logic [1:0] beat;
    logic       cluster;
    logic       first;
    logic       last;
  } control_t;

  // ==========================================================================
  // Plan arithmetic
  // ==========================================================================

  function automatic logic [2:0] radix_limit(input logic [1:0] code);
    case (code)
      RADIX_4: return 3'd3;
      RADIX_2: return 3'd1;
      RADIX_3: return 3'd2;
      default: return 3'd4;
    endcase
  endfunction

  // Product of the radices of the passes after `pass`, that is L of that
  // pass, formed as 2^shift 3^threes 5^fives to avoid a chain of products.
  function automatic logic [8:0] stride_of(input plan_t plan, input int pass);
    logic [3:0] shift;
    logic [2:0] threes;
    logic [1:0] fives;
    logic [8:0] odd;
    shift  = 4'd0;
    threes = 3'd0;
    fives  = 2'd0;
    for (int p = 1; p < 6; p++) begin
      if (p > pass && p < int'(plan.passes)) begin
        case (plan.radix[2*p +: 2])
          RADIX_4: shift  = shift + 4'd2;
          RADIX_2: shift  = shift + 4'd1;
          RADIX_3: threes = threes + 3'd1;
          default: fives  = fives + 2'd1;
        endcase
      end
    end
    case ({threes, fives})
      {3'd0, 2'd0}: odd = 9'd1;
      {3'd0, 2'd1}: odd = 9'd5;
      {3'd0, 2'd2}: odd = 9'd25;
      {3'd1, 2'd0}: odd = 9'd3;
      {3'd1, 2'd1}: odd = 9'd15;
      {3'd1, 2'd2}: odd = 9'd75;
      {3'd2, 2'd0}: odd = 9'd9;
      {3'd2, 2'd1}: odd = 9'd45;
      {3'd2, 2'd2}: odd = 9'd225;
      {3'd3, 2'd0}: odd = 9'd27;
      {3'd3, 2'd1}: odd = 9'd135;
      {3'd4, 2'd0}: odd = 9'd81;
      default:      odd = 9'd0;
    endcase
    return odd << shift;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clk;
  logic       clock_enable;
  logic       walking;
  logic [4:0] setup;
  logic       map_wait;
  logic [7:0] stage_valid;
  control_t   stage [0:7];

  assign clock_enable = rst | drain_start | credit | walking | (|setup) | m_rd_en
                      | map_wait | (|stage_valid) | beat_valid | drain_done | rd_en;

  dfts_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Symbol setup
  // ==========================================================================

  desc_t   desc;
  digits_t limit;
  terms_t  stride;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      setup <= 5'd0;
    end else begin
      setup <= {setup[3:0], drain_start};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      desc <= drain_desc;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup[0]) begin
      for (int j = 0; j < DIGITS; j++) begin
        limit[j]  <= (j + 1 < int'(desc.plan.passes)) ? radix_limit(desc.plan.radix[2*(j+1) +: 2]) : 3'd0;
        stride[j] <= stride_of(desc.plan, j + 1);
      end
    end
  end

  // ==========================================================================
  // Map entries
  // ==========================================================================

  logic       next_valid;
  logic [3:0] next_entry;
  logic [6:0] block;
  logic [1:0] beat;
  logic       issue;
  logic       take_entry;

  // Each entry is read while the block before it is issued, so it arrives
  // before the block's first beat at full rate.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_rd_en    <= 1'b0;
      map_wait   <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      m_rd_en    <= (drain_start & ~drain_desc.zero)
                  | (take_entry & ~desc.zero & (block != 7'(LAST_BLOCK)));
      map_wait   <= m_rd_en;
      if (map_wait) begin
        next_valid <= 1'b1;
      end else if (take_entry) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      m_rd_addr <= {drain_desc.page, 7'd0};
    end else if (take_entry) begin
      m_rd_addr <= {desc.page, block + 7'd1};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (map_wait) begin
      next_entry <= m_rd_data[3:0];
    end
  end

  // ==========================================================================
  // Band walk
  // ==========================================================================

  logic [4:0] credits;
  logic [6:0] blocks_left;
  logic       block_read;
  logic       block_cluster;
  logic       block_first;
  logic       block_last;
  control_t   issue_control;
  logic       entry_read;

  assign issue      = walking & (credits != 5'd0) & ((beat != 2'd0) | next_valid | desc.zero);
  assign take_entry = issue & (beat == 2'd0);
  assign entry_read = next_entry[MAP_ALLOC] & (blocks_left != 7'd0) & ~desc.zero;

  always_comb begin
    issue_control.sos     = (block == 7'd0) & (beat == 2'd0);
    issue_control.eos     = (block == 7'(LAST_BLOCK)) & (beat == 2'd2);
    issue_control.beat    = beat;
    issue_control.read    = block_read;
    issue_control.cluster = block_cluster;
    issue_control.first   = block_first;
    issue_control.last    = block_last;
    if (beat == 2'd0) begin
      issue_control.read    = entry_read;
      issue_control.cluster = next_entry[MAP_CLUSTER];
      issue_control.first   = next_entry[MAP_FIRST];
      issue_control.last    = next_entry[MAP_LAST];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walking <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      if (setup[1]) begin
        walking <= 1'b1;
      end else if (issue && issue_control.eos) begin
        walking <= 1'b0;
      end
      credits <= credits - 5'(issue) + 5'(credit);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      block       <= 7'd0;
      beat        <= 2'd0;
      blocks_left <= drain_desc.zero ? 7'd0 : drain_desc.n_rb;
    end else if (issue) begin
      beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      if (beat == 2'd2) begin
        block <= block + 7'd1;
      end
      if (take_entry) begin
        block_read    <= issue_control.read;
        block_cluster <= issue_control.cluster;
        block_first   <= issue_control.first;
        block_last    <= issue_control.last;
        if (entry_read) begin
          blocks_left <= blocks_left - 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Group index and read request
  // ==========================================================================

  // Bins 4m to 4m+3 share the word whose d_1 is 0, which is m with its
  // digits reversed. Each digit keeps its term e_p L_p, so the word is a sum.
  digits_t digit;
  terms_t  term;
  digits_t digit_next;
  terms_t  term_next;
  logic    carry;
  logic [8:0] word_sum;
  logic [1:0] bank_sum;

  always_comb begin
    carry      = 1'b1;
    digit_next = digit;
    term_next  = term;
    word_sum   = 9'd0;
    bank_sum   = 2'd0;
    for (int j = 0; j < DIGITS; j++) begin
      if (carry) begin
        if (digit[j] == limit[j]) begin
          digit_next[j] = 3'd0;
          term_next[j]  = 9'd0;
        end else begin
          digit_next[j] = digit[j] + 3'd1;
          term_next[j]  = term[j] + stride[j];
          carry         = 1'b0;
        end
      end
      word_sum = word_sum + term[j];
      bank_sum = bank_sum + digit[j][1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      digit <= '0;
      term  <= '0;
    end else if (issue && issue_control.read) begin
      digit <= digit_next;
      term  <= term_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue & issue_control.read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue && issue_control.read) begin
      rd_word <= word_sum;
      rd_bank <= bank_sum;
    end
  end

  // ==========================================================================
  // Beat control pipeline
  // ==========================================================================

  // Stage s holds the beat issued s edges earlier. Stage 3 selects the
  // weights, stage 6 meets the read data and stage 7 holds the first product.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 8'd0;
      drain_done  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue};
      drain_done  <= stage_valid[5] & stage[5].eos;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage[0] <= issue_control;
    for (int s = 1; s < 8; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  // ==========================================================================
  // Gain and taper factor
  // ==========================================================================

  logic [15:0] gain;
  logic [16:0] weight         [0:3];
  logic [15:0] operand_gain   [0:3];
  logic [16:0] operand_weight [0:3];
  logic [23:0] factor_low     [0:3];
  logic [24:0] factor_high    [0:3];
  logic [32:0] factor_sum     [0:3];
  logic [17:0] factor         [0:3];
  logic [16:0] both_weight    [0:5];

  function automatic logic [15:0] taper_weight(input desc_t symbol, input int position);
    return symbol.taper[16*position +: 16];
  endfunction

  assign gain = stage[3].cluster ? desc.gain1 : desc.gain0;

  // Subcarrier i = 4 k + lane of the block, mirrored at the upper edge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      weight[lane] = 17'd32768;
      for (int k = 0; k < 3; k++) begin
        if (stage[3].beat == 2'(k)) begin
          if (stage[3].first && stage[3].last) begin
            weight[lane] = both_weight[(4 * k + lane < 6) ? 4 * k + lane : 11 - 4 * k - lane];
          end else if (stage[3].first) begin
            weight[lane] = {1'b0, taper_weight(desc, 4 * k + lane)};
          end else if (stage[3].last) begin
            weight[lane] = {1'b0, taper_weight(desc, 11 - 4 * k - lane)};
          end
        end
      end
    end
  end

  // The lane multipliers first form the one-block weights T[i] T[11-i] for
  // i = 0 to 5, in two rounds during the setup.
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (setup[0]) begin
        operand_gain[lane]   <= taper_weight(desc, lane);
        operand_weight[lane] <= {1'b0, taper_weight(desc, 11 - lane)};
      end else if (setup[1] && lane < 2) begin
        operand_gain[lane]   <= taper_weight(desc, 4 + lane);
        operand_weight[lane] <= {1'b0, taper_weight(desc, 7 - lane)};
      end else if (stage_valid[3] && stage[3].read) begin
        operand_gain[lane]   <= gain;
        operand_weight[lane] <= weight[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      factor_low[lane]  <= operand_gain[lane] * operand_weight[lane][7:0];
      factor_high[lane] <= operand_gain[lane] * operand_weight[lane][16:8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      factor_sum[lane] = {factor_high[lane], 8'd0} + {9'd0, factor_low[lane]} + 33'd16384;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      factor[lane] <= factor_sum[lane][32:15];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup[3]) begin
      for (int i = 0; i < 4; i++) begin
        both_weight[i] <= factor[i][16:0];
      end
    end
    if (setup[4]) begin
      both_weight[4] <= factor[0][16:0];
      both_weight[5] <= factor[1][16:0];
    end
  end

  // ==========================================================================
  // Scaled output
  // ==========================================================================

  logic signed [15:0] sample       [0:7];
  logic signed [24:0] product_low  [0:7];
  logic signed [24:0] product_high [0:7];
  logic signed [33:0] total        [0:7];
  logic        [15:0] result       [0:7];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      sample[part] = stage[6].read ? rd_data[16*part +: 16] : 16'sd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 8; part++) begin
      product_low[part]  <= sample[part] * signed'({1'b0, factor[part/2][8:0]});
      product_high[part] <= sample[part] * signed'({1'b0, factor[part/2][17:9]});
    end
  end

  // sat16(floor((x f + 128) / 256))
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      total[part] = (34'(product_high[part]) <<< 9) + 34'(product_low[part]) + 34'sd128;
      if (total[part] > 34'sd8388607) begin
        result[part] = 16'h7fff;
      end else if (total[part] < -34'sd8388608) begin
        result[part] = 16'h8000;
      end else begin
        result[part] = total[part][23:8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage_valid[7];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 8; part++) begin
      beat_data[16*part +: 16] <= result[part];
    end
    beat_sos <= stage[7].sos;
    beat_eos <= stage[7].eos;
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

  // A map entry read from a word that was never written makes the request
  // unknown, and the check is then skipped for that beat.
  a_read_returns: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !$isunknown(stage_valid[6] & stage[6].read) |-> rd_valid == (stage_valid[6] & stage[6].read));

  // The last two stages of the previous symbol no longer use the factor
  // path or the descriptor.
  a_start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drain_start |-> !walking && setup == 5'd0 && stage_valid[5:0] == 6'd0);

  a_credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    credits <= 5'(CREDITS));

`endif

endmodule
