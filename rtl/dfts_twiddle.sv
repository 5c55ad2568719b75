// ============================================================================
// dfts_twiddle.sv  Cosine and sine of four twiddle phases
// ============================================================================

module dfts_twiddle
  import dfts_tables_pkg::*;
(
  input  logic        clk,

  input  logic        in_valid,
  input  logic [63:0] in_phase,

  output logic [47:0] out_cos,
  output logic [47:0] out_sin,
  output logic [3:0]  out_one
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic [15:0] phase;
    logic [2:0]  octant;
    logic [13:0] folded;
    logic [63:0] entry;

    logic [15:0] table_cos;
    logic [14:0] table_sin;
    logic [9:0]  slope_cos;
    logic [9:0]  slope_sin;
    logic [6:0]  step;
    logic        cos_first;
    logic        negate_cos;
    logic        negate_sin;
    logic        phase_zero;

    logic [23:0] cos_sum;
    logic [23:0] sin_sum;
    logic [10:0] cos_value;
    logic [10:0] sin_value;
    logic [10:0] cos_magnitude;
    logic [10:0] sin_magnitude;
    logic [11:0] cos_out;
    logic [11:0] sin_out;
    logic        one_out;

    assign phase  = in_phase[16*lane +: 16];
    assign octant = phase[15:13];

    // ------------------------------------------------------------------------
    // Stage 1: octant fold and table row
    // ------------------------------------------------------------------------

    assign folded = octant[0] ? 14'd8192 - 14'(phase[12:0]) : 14'(phase[12:0]);
    assign entry  = twiddle_entry(folded[13:7]);

    always_ff @(posedge clk) begin
      if (in_valid) begin
        table_cos  <= entry[63:48];
        table_sin  <= entry[46:32];
        slope_cos  <= entry[25:16];
        slope_sin  <= entry[9:0];
        step       <= folded[6:0];
        cos_first  <= octant[1] == octant[0];
        negate_cos <= octant[2] ^ octant[1];
        negate_sin <= octant[2];
        phase_zero <= phase == 16'd0;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: slope correction, rounding and quadrant
    // ------------------------------------------------------------------------

    // The correction and the 15-to-11-bit rounding fold into one sum, since
    // floor(floor(x / 256) / 16) = floor(x / 4096). The offsets 2175 and 2176
    // carry both rounding constants through the subtraction of the slope.
    assign cos_sum = {table_cos, 8'd0} - 24'(slope_sin * step) + 24'd2175;
    assign sin_sum = {1'b0, table_sin, 8'd0} + 24'(slope_cos * step) + 24'd2176;

    assign cos_value = cos_sum[23] ? 11'd2047 : cos_sum[22:12];
    assign sin_value = sin_sum[23] ? 11'd2047 : sin_sum[22:12];

    assign cos_magnitude = cos_first ? cos_value : sin_value;
    assign sin_magnitude = cos_first ? sin_value : cos_value;

    always_ff @(posedge clk) begin
      cos_out <= negate_cos ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
      sin_out <= negate_sin ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
      one_out <= phase_zero;
    end

    assign out_cos[12*lane +: 12] = cos_out;
    assign out_sin[12*lane +: 12] = sin_out;
    assign out_one[lane]          = one_out;

  end

endmodule
