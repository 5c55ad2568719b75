// ============================================================================
// dfts_twiddle_mult.sv  Four complex twiddle products
// ============================================================================

module dfts_twiddle_mult (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [47:0]  in_cos,
  input  logic [47:0]  in_sin,
  input  logic [3:0]   in_one,

  output logic         out_valid,
  output logic [127:0] out_data
);

  localparam int WIDTH = 29;

  // Every Booth row keeps its sign as an inverted top bit, which leaves
  // -2^(16+2j) per row. The twelve rows of a sum add up to this constant.
  localparam logic [WIDTH-1:0] SIGN_FIX = 29'h1556_0000;

  // ==========================================================================
  // Booth digit and carry-save helpers
  // ==========================================================================

  // Returns {negative, row}. The row is the 17-bit digit product, inverted
  // when negative, and still needs the negative bit added at its weight.
  function automatic logic [17:0] booth_row(
    input logic [15:0] multiplicand,
    input logic [2:0]  digit_bits,
    input logic        subtract
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;

    one       = digit_bits[1] ^ digit_bits[0];
    two       = (digit_bits[2] & ~digit_bits[1] & ~digit_bits[0])
              | (~digit_bits[2] & digit_bits[1] & digit_bits[0]);
    negative  = digit_bits[2] ^ subtract;
    magnitude = one ? {multiplicand[15], multiplicand}
              : two ? {multiplicand, 1'b0}
              : 17'd0;
    return {negative, magnitude ^ {17{negative}}};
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

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic stage1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic [15:0] u_re;
    logic [15:0] u_im;
    logic [12:0] cos_bits;
    logic [12:0] sin_bits;

    assign u_re     = in_data[32*lane +: 16];
    assign u_im     = in_data[32*lane+16 +: 16];
    assign cos_bits = {in_cos[12*lane +: 12], 1'b0};
    assign sin_bits = {in_sin[12*lane +: 12], 1'b0};

    // part 0: P = u_re C + u_im S, part 1: Q = u_im C - u_re S
    for (genvar part = 0; part < 2; part++) begin : g_part

      logic [15:0]      first;
      logic [15:0]      second;
      logic [WIDTH-1:0] rows [13];
      logic [WIDTH-1:0] level1 [9];
      logic [WIDTH-1:0] level2 [6];
      logic [WIDTH-1:0] level3 [4];
      logic [WIDTH-1:0] level4 [3];
      logic [WIDTH-1:0] tree_sum;
      logic [WIDTH-1:0] tree_carry;
      logic [WIDTH-1:0] product_sum;
      logic [WIDTH-1:0] product_carry;
      logic [17:0]      rounded;
      logic [15:0]      result;

      assign first  = part ? u_im : u_re;
      assign second = part ? u_re : u_im;

      // ----------------------------------------------------------------------
      // Stage 1: Booth rows and carry-save tree
      // ----------------------------------------------------------------------

      // The negative bit of row j is placed in the two free low bits of row
      // j+1. The last rows' negative bits join the rounding constant 2^10.
      always_comb begin
        logic [17:0] row_first [6];
        logic [17:0] row_second [6];
        logic        last_first;
        logic        last_second;

        for (int j = 0; j < 6; j++) begin
          row_first[j]  = booth_row(first, cos_bits[2*j +: 3], 1'b0);
          row_second[j] = booth_row(second, sin_bits[2*j +: 3], part == 1);
        end

        for (int j = 0; j < 6; j++) begin
          rows[j]     = WIDTH'({~row_first[j][16], row_first[j][15:0]}) << (2*j);
          rows[6 + j] = WIDTH'({~row_second[j][16], row_second[j][15:0]}) << (2*j);
          if (j > 0) begin
            rows[j][2*j-2]     = row_first[j-1][17];
            rows[6 + j][2*j-2] = row_second[j-1][17];
          end
        end

        last_first   = row_first[5][17];
        last_second  = row_second[5][17];
        rows[12]     = SIGN_FIX;
        rows[12][10] = ~(last_first ^ last_second);
        rows[12][11] = last_first | last_second;
      end

      assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
      assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
      assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
      assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
      assign level1[8]              = rows[12];

      assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
      assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

      assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

      assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
      assign level4[2]              = level3[3];

      assign {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);

      // A lane at phase 0 loads u 2^11 with no rounding, so stage 2 returns u.
      always_ff @(posedge clk) begin
        if (in_one[lane]) begin
          product_sum   <= {{2{first[15]}}, first, 11'd0};
          product_carry <= '0;
        end else begin
          product_sum   <= tree_sum;
          product_carry <= tree_carry;
        end
      end

      // ----------------------------------------------------------------------
      // Stage 2: final add and saturation
      // ----------------------------------------------------------------------

      assign rounded = 18'((product_sum + product_carry) >> 11);

      always_ff @(posedge clk) begin
        if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
          result <= rounded[15:0];
        end else begin
          result <= {rounded[17], {15{~rounded[17]}}};
        end
      end

      assign out_data[32*lane+16*part +: 16] = result;

    end
  end

endmodule
