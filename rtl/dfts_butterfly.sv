// ============================================================================
// dfts_butterfly.sv  Radix 2, 3, 4 and 5 butterflies
// ============================================================================

module dfts_butterfly
  import dfts_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [1:0]   in_radix,
  input  logic [2:0]   in_cycle,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic [127:0] out_data
);

  localparam int WIDTH = 34;

  // Constants at 2^14. The radix-5 sums use (C1 + C2) / 2 = -2^12, so the
  // cosine part needs the single product Q5 = (C1 - C2) / 2. The sine part is
  // S1 B1 + S2 B2 or S1 (-B2) + S2 B1, so its constants stay fixed and only
  // the operands are switched. Radix 3 takes 2 K3 = 3 S2 - 2^9.
  localparam logic signed [WIDTH-1:0] Q5     = 34'sd9159;
  localparam logic signed [WIDTH-1:0] S1     = 34'sd15582;
  localparam logic signed [WIDTH-1:0] S2     = 34'sd9630;
  localparam logic signed [WIDTH-1:0] K3_FIX = -34'sd512;
  localparam logic signed [WIDTH-1:0] ROUND  = 34'sd65536;

  typedef logic [17:0][WIDTH-1:0] late_rows_t;

  // Rotates a sample by (-i)^turns: {re, im} with one spare bit each.
  function automatic logic [33:0] rotate(
    input logic signed [15:0] re,
    input logic signed [15:0] im,
    input int                 turns
  );
    logic signed [16:0] wide_re;
    logic signed [16:0] wide_im;

    wide_re = 17'(re);
    wide_im = 17'(im);
    case (turns % 4)
      0:       return {wide_re, wide_im};
      1:       return {wide_im, -wide_re};
      2:       return {-wide_re, -wide_im};
      default: return {-wide_im, wide_re};
    endcase
  endfunction

  // Clips the single overflow (+32768) of radix 2 and 4.
  function automatic logic [15:0] clip(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  // One signed digit of a constant product, operand 2^shift or its negative.
  // The sign bit is inverted so that the row needs no sign extension. The
  // offset this leaves is removed by the fix row, which subtracts the rows
  // of zero operands.
  function automatic logic [WIDTH-1:0] digit_row(
    input logic [18:0] operand,
    input int          shift,
    input logic        negative
  );
    logic [18:0] bits;

    bits = {operand[18] ^ ~negative, operand[17:0] ^ {18{negative}}};
    return WIDTH'(bits) << shift;
  endfunction

  function automatic late_rows_t late_rows(
    input logic [20:0] base,
    input logic [18:0] cos_operand,
    input logic [18:0] first_operand,
    input logic [18:0] second_operand,
    input logic [18:0] third_operand
  );
    late_rows_t rows;

    // Q5 = 2^13 + 2^10 - 2^6 + 2^3 - 1
    rows[0]  = digit_row(cos_operand, 0, 1'b1);
    rows[1]  = digit_row(cos_operand, 3, 1'b0);
    rows[2]  = digit_row(cos_operand, 6, 1'b1);
    rows[3]  = digit_row(cos_operand, 10, 1'b0);
    rows[4]  = digit_row(cos_operand, 13, 1'b0);

    // S1 = 2^14 - 2^10 + 2^8 - 2^5 - 2
    rows[5]  = digit_row(first_operand, 1, 1'b1);
    rows[6]  = digit_row(first_operand, 5, 1'b1);
    rows[7]  = digit_row(first_operand, 8, 1'b0);
    rows[8]  = digit_row(first_operand, 10, 1'b1);
    rows[9]  = digit_row(first_operand, 14, 1'b0);

    // S2 = 2^13 + 2^11 - 2^9 - 2^7 + 2^5 - 2
    rows[10] = digit_row(second_operand, 1, 1'b1);
    rows[11] = digit_row(second_operand, 5, 1'b0);
    rows[12] = digit_row(second_operand, 7, 1'b1);
    rows[13] = digit_row(second_operand, 9, 1'b1);
    rows[14] = digit_row(second_operand, 11, 1'b0);
    rows[15] = digit_row(second_operand, 13, 1'b0);

    // K3_FIX = -2^9
    rows[16] = digit_row(third_operand, 9, 1'b1);

    // T / 2^12, with the sign bit inverted as in digit_row
    rows[17] = WIDTH'({~base[20], base[19:0]}) << 12;
    return rows;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Carry-save sum of the products of one late output component. A negated
  // operand is inverted and its constant added once more in the fix row,
  // since K (v ^ -1) + K = -K v.
  function automatic logic [2*WIDTH-1:0] late_tree(
    input logic signed [20:0] base,
    input logic signed [17:0] cos_diff,
    input logic signed [18:0] first,
    input logic signed [18:0] second,
    input logic signed [18:0] third,
    input logic               negate_cos,
    input logic               negate_first,
    input logic               negate_sin
  );
    late_rows_t       rows;
    late_rows_t       zero_rows;
    logic [WIDTH-1:0] fix;
    logic [WIDTH-1:0] level1 [13];
    logic [WIDTH-1:0] level2 [9];
    logic [WIDTH-1:0] level3 [6];
    logic [WIDTH-1:0] level4 [4];
    logic [WIDTH-1:0] level5 [3];

    rows = late_rows(base,
                     19'(cos_diff) ^ {19{negate_cos}},
                     first ^ {19{negate_first}},
                     second ^ {19{negate_sin}},
                     third ^ {19{negate_sin}});
    zero_rows = late_rows('0, '0, '0, '0, '0);

    fix = ROUND;
    for (int row = 0; row < 18; row++) begin
      fix = fix - zero_rows[row];
    end
    if (negate_cos) begin
      fix = fix + Q5;
    end
    if (negate_first) begin
      fix = fix + S1;
    end
    if (negate_sin) begin
      fix = fix + S2 + K3_FIX;
    end

    {level1[1], level1[0]}   = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]}   = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]}   = compress(rows[6], rows[7], rows[8]);
    {level1[7], level1[6]}   = compress(rows[9], rows[10], rows[11]);
    {level1[9], level1[8]}   = compress(rows[12], rows[13], rows[14]);
    {level1[11], level1[10]} = compress(rows[15], rows[16], rows[17]);
    level1[12]               = fix;

    {level2[1], level2[0]}   = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]}   = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]}   = compress(level1[6], level1[7], level1[8]);
    {level2[7], level2[6]}   = compress(level1[9], level1[10], level1[11]);
    level2[8]                = level1[12];

    {level3[1], level3[0]}   = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]}   = compress(level2[3], level2[4], level2[5]);
    {level3[5], level3[4]}   = compress(level2[6], level2[7], level2[8]);

    {level4[1], level4[0]}   = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]}   = compress(level3[3], level3[4], level3[5]);

    {level5[1], level5[0]}   = compress(level4[0], level4[1], level4[2]);
    level5[2]                = level4[3];

    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // ==========================================================================
  // Group control
  // ==========================================================================

  logic       group_end;
  logic [2:0] last_cycle;
  logic       stage1_valid;
  logic       late_busy;
  logic [2:0] late_index;
  logic [1:0] late_radix;
  logic [2:0] late_last;
  logic       sum_valid;
  logic       late_radix3;
  logic       late_radix5;
  logic       late_pair_one;
  logic       late_pair_two;
  logic       late_negate_cos;
  logic       late_negate_sin;

  always_comb begin
    case (in_radix)
      RADIX_4: last_cycle = 3'd0;
      RADIX_2: last_cycle = 3'd1;
      RADIX_3: last_cycle = 3'd2;
      default: last_cycle = 3'd4;
    endcase
  end

  assign group_end = in_valid && in_cycle == last_cycle;

  always_comb begin
    case (late_radix)
      RADIX_2: late_last = 3'd1;
      RADIX_3: late_last = 3'd2;
      default: late_last = 3'd4;
    endcase
  end

  // late_index is the output whose carry-save sum is formed in this cycle.
  // It is added up in the next cycle and leaves one cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      late_busy    <= 1'b0;
      sum_valid    <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= group_end;
      sum_valid    <= late_busy;
      out_valid    <= stage1_valid || sum_valid;
      if (group_end) begin
        late_busy <= in_radix != RADIX_4;
      end else if (late_index == late_last) begin
        late_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      late_index <= 3'd1;
      late_radix <= in_radix;
    end else if (late_busy) begin
      late_index <= late_index + 3'd1;
    end
  end

  // Late outputs k = 1 .. r-1 are T - iU, T + iU (radix 3) or T1 - iU1,
  // T2 - iU2, T2 + iU2, T1 + iU1 (radix 5).
  assign late_radix3     = late_radix == RADIX_3;
  assign late_radix5     = late_radix == RADIX_5;
  assign late_pair_one   = late_radix5 && (late_index == 3'd1 || late_index == 3'd4);
  assign late_pair_two   = late_radix5 && (late_index == 3'd2 || late_index == 3'd3);
  assign late_negate_cos = late_index == 3'd2 || late_index == 3'd3;
  assign late_negate_sin = late_radix5 ? late_index[2] || late_index == 3'd3
                                       : late_index == 3'd2;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [15:0] sample_re [4];
  logic signed [15:0] sample_im [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    assign sample_re[lane] = in_data[32*lane +: 16];
    assign sample_im[lane] = in_data[32*lane+16 +: 16];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic signed [15:0] x_re;
    logic signed [15:0] x_im;

    logic signed [15:0] gather0_re;
    logic signed [15:0] gather0_im;
    logic signed [15:0] gather1_re;
    logic signed [15:0] gather1_im;
    logic signed [15:0] gather2_re;
    logic signed [15:0] gather2_im;
    logic signed [16:0] pair_sum_re;
    logic signed [16:0] pair_sum_im;
    logic signed [18:0] inner_diff_re;
    logic signed [18:0] inner_diff_im;

    logic signed [19:0] early_re [4];
    logic signed [19:0] early_im [4];
    logic signed [19:0] early_sum_re;
    logic signed [19:0] early_sum_im;
    logic signed [20:0] base_re_next;
    logic signed [20:0] base_im_next;
    logic signed [17:0] cos_diff_re_next;
    logic signed [17:0] cos_diff_im_next;

    logic [15:0]        first_re;
    logic [15:0]        first_im;
    logic signed [20:0] base_re;
    logic signed [20:0] base_im;
    logic signed [17:0] cos_diff_re;
    logic signed [17:0] cos_diff_im;
    logic signed [18:0] outer_diff_re;
    logic signed [18:0] outer_diff_im;

    logic signed [18:0] first_operand_re;
    logic signed [18:0] first_operand_im;
    logic signed [18:0] second_operand_re;
    logic signed [18:0] second_operand_im;
    logic signed [18:0] third_operand_re;
    logic signed [18:0] third_operand_im;
    logic [WIDTH-1:0]   sum_re;
    logic [WIDTH-1:0]   carry_re;
    logic [WIDTH-1:0]   sum_im;
    logic [WIDTH-1:0]   carry_im;
    logic signed [WIDTH-1:0] total_re;
    logic signed [WIDTH-1:0] total_im;
    logic [31:0]        result;

    assign x_re = sample_re[lane];
    assign x_im = sample_im[lane];

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------

    // inner_diff holds B2 = x2 - x3 of radix 5 from cycle 3, or is loaded at
    // the end of a radix-3 group with 3 B (radix 2 with zero).
    always_ff @(posedge clk) begin
      if (in_valid && in_radix != RADIX_4 && in_cycle == 3'd0) begin
        gather0_re <= x_re;
        gather0_im <= x_im;
      end
      if (in_valid && in_radix[1] && in_cycle == 3'd1) begin
        gather1_re <= x_re;
        gather1_im <= x_im;
      end
      if (in_valid && in_radix == RADIX_5 && in_cycle == 3'd2) begin
        gather2_re <= x_re;
        gather2_im <= x_im;
      end
      if (in_valid && in_radix == RADIX_5 && in_cycle == 3'd3) begin
        pair_sum_re   <= 17'(gather2_re) + 17'(x_re);
        pair_sum_im   <= 17'(gather2_im) + 17'(x_im);
        inner_diff_re <= 19'(gather2_re) - 19'(x_re);
        inner_diff_im <= 19'(gather2_im) - 19'(x_im);
      end
      if (group_end && in_radix == RADIX_3) begin
        inner_diff_re <= (19'(gather1_re) <<< 1) + 19'(gather1_re) - (19'(x_re) <<< 1) - 19'(x_re);
        inner_diff_im <= (19'(gather1_im) <<< 1) + 19'(gather1_im) - (19'(x_im) <<< 1) - 19'(x_im);
      end
      if (group_end && in_radix == RADIX_2) begin
        inner_diff_re <= '0;
        inner_diff_im <= '0;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 1: first output and late-path operands
    // ------------------------------------------------------------------------

    // The first output is floor((E + 4) / 8), with the terms of E scaled to
    // the shift of each radix.
    always_comb begin
      logic [33:0] turned;

      for (int n = 0; n < 4; n++) begin
        early_re[n] = '0;
        early_im[n] = '0;
      end

      case (in_radix)
        RADIX_4: begin
          for (int n = 0; n < 4; n++) begin
            turned      = rotate(sample_re[n], sample_im[n], n * lane);
            early_re[n] = 20'($signed(turned[33:17])) <<< 1;
            early_im[n] = 20'($signed(turned[16:0])) <<< 1;
          end
        end
        RADIX_2: begin
          early_re[0] = 20'(gather0_re) <<< 2;
          early_im[0] = 20'(gather0_im) <<< 2;
          early_re[1] = 20'(x_re) <<< 2;
          early_im[1] = 20'(x_im) <<< 2;
        end
        RADIX_3: begin
          early_re[0] = 20'(gather0_re) <<< 1;
          early_im[0] = 20'(gather0_im) <<< 1;
          early_re[1] = 20'(gather1_re) <<< 1;
          early_im[1] = 20'(gather1_im) <<< 1;
          early_re[2] = 20'(x_re) <<< 1;
          early_im[2] = 20'(x_im) <<< 1;
        end
        default: begin
          early_re[0] = 20'(gather0_re);
          early_im[0] = 20'(gather0_im);
          early_re[1] = 20'(gather1_re);
          early_im[1] = 20'(gather1_im);
          early_re[2] = 20'(pair_sum_re);
          early_im[2] = 20'(pair_sum_im);
          early_re[3] = 20'(x_re);
          early_im[3] = 20'(x_im);
        end
      endcase
    end

    assign early_sum_re = early_re[0] + early_re[1] + early_re[2] + early_re[3] + 20'sd4;
    assign early_sum_im = early_im[0] + early_im[1] + early_im[2] + early_im[3] + 20'sd4;

    // base is T / 2^12 at the late-path scale of 2^17 per output unit
    always_comb begin
      base_re_next     = (21'(gather0_re) <<< 4) - (21'(x_re) <<< 4);
      base_im_next     = (21'(gather0_im) <<< 4) - (21'(x_im) <<< 4);
      cos_diff_re_next = '0;
      cos_diff_im_next = '0;

      if (in_radix == RADIX_3) begin
        base_re_next = (21'(gather0_re) <<< 3) - (21'(gather1_re) <<< 2) - (21'(x_re) <<< 2);
        base_im_next = (21'(gather0_im) <<< 3) - (21'(gather1_im) <<< 2) - (21'(x_im) <<< 2);
      end

      if (in_radix == RADIX_5) begin
        base_re_next     = (21'(gather0_re) <<< 2) - 21'(gather1_re) - 21'(pair_sum_re) - 21'(x_re);
        base_im_next     = (21'(gather0_im) <<< 2) - 21'(gather1_im) - 21'(pair_sum_im) - 21'(x_im);
        cos_diff_re_next = 18'(gather1_re) + 18'(x_re) - 18'(pair_sum_re);
        cos_diff_im_next = 18'(gather1_im) + 18'(x_im) - 18'(pair_sum_im);
      end
    end

    always_ff @(posedge clk) begin
      if (group_end) begin
        first_re      <= clip(17'(early_sum_re >>> 3));
        first_im      <= clip(17'(early_sum_im >>> 3));
        base_re       <= base_re_next;
        base_im       <= base_im_next;
        cos_diff_re   <= cos_diff_re_next;
        cos_diff_im   <= cos_diff_im_next;
        outer_diff_re <= 19'(gather1_re) - 19'(x_re);
        outer_diff_im <= 19'(gather1_im) - 19'(x_im);
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: late products in carry-save form
    // ------------------------------------------------------------------------

    // Y = T -/+ iU: the real part takes U_im and the imaginary part -U_re.
    always_comb begin
      first_operand_re  = '0;
      first_operand_im  = '0;
      second_operand_re = inner_diff_im;
      second_operand_im = inner_diff_re;
      third_operand_re  = '0;
      third_operand_im  = '0;

      if (late_pair_one) begin
        first_operand_re = outer_diff_im;
        first_operand_im = outer_diff_re;
      end

      if (late_pair_two) begin
        first_operand_re  = inner_diff_im;
        first_operand_im  = inner_diff_re;
        second_operand_re = outer_diff_im;
        second_operand_im = outer_diff_re;
      end

      if (late_radix3) begin
        third_operand_re = outer_diff_im;
        third_operand_im = outer_diff_re;
      end
    end

    always_ff @(posedge clk) begin
      {carry_re, sum_re} <= late_tree(base_re, cos_diff_re, first_operand_re, second_operand_re, third_operand_re,
                                      late_negate_cos, late_negate_sin ^ late_pair_two, late_negate_sin);
      {carry_im, sum_im} <= late_tree(base_im, cos_diff_im, first_operand_im, second_operand_im, third_operand_im,
                                      late_negate_cos, !late_negate_sin ^ late_pair_two, !late_negate_sin);
    end

    // ------------------------------------------------------------------------
    // Stage 3: late final add and output register
    // ------------------------------------------------------------------------

    assign total_re = sum_re + carry_re;
    assign total_im = sum_im + carry_im;

    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        result <= {first_im, first_re};
      end else begin
        result <= {clip(17'(total_im >>> 17)), clip(17'(total_re >>> 17))};
      end
    end

    assign out_data[32*lane +: 32] = result;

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

  // Radix changes only between passes and the latency never falls, so the
  // first output of a group can never meet a late output of the group before.
  group_outputs_apart : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(stage1_valid && sum_valid)
  );

`endif

endmodule
