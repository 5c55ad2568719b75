// ============================================================================
// dfts_agu.sv  Pass digit counters, lane addresses and twiddle phases
// ============================================================================

module dfts_agu
  import dfts_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [2:0]   start_pass,
  input  logic [2:0]   start_lane_digit,
  input  logic [2:0]   start_passes,
  input  logic [11:0]  start_radix,
  input  logic [8:0]   start_span_pass,
  input  logic [8:0]   start_span_group,
  input  logic [8:0]   start_span_lane,
  input  logic [31:0]  start_step,

  output logic         addr_valid,
  output logic [1:0]   addr_bank,
  output logic [35:0]  addr_word,
  output logic [1:0]   addr_radix,
  output logic [2:0]   addr_cycle,

  output logic         phase_valid,
  output logic [63:0]  phase
);

  // Six digits at most, padded to eight so that any pass index selects one
  localparam int DIGITS = 8;

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic        running;
  logic [2:0]  pass_index;
  logic [1:0]  pass_radix;
  logic [2:0]  lane_digit;
  logic [2:0]  passes;
  logic [15:0] radix_codes;
  logic [15:0] start_codes;
  logic [8:0]  span_pass;
  logic [8:0]  span_group;
  logic [8:0]  span_block;
  logic [8:0]  lane_offset [1:3];
  logic [31:0] step;
  logic [31:0] step_triple;

  assign start_codes = {4'd0, start_radix};

  always_ff @(posedge clk) begin
    if (start) begin
      pass_index     <= start_pass;
      pass_radix     <= start_codes[2*start_pass +: 2];
      lane_digit     <= start_lane_digit;
      passes         <= start_passes;
      radix_codes    <= start_codes;
      span_pass      <= start_span_pass;
      span_group     <= start_span_group;
      span_block     <= start_span_lane << 2;
      step           <= start_step;
      step_triple    <= start_step + (start_step << 1);
      lane_offset[1] <= '0;
      lane_offset[2] <= '0;
      lane_offset[3] <= '0;
      if (start_lane_digit != 3'd0) begin
        lane_offset[1] <= start_span_lane;
        lane_offset[2] <= start_span_lane << 1;
        lane_offset[3] <= start_span_lane + (start_span_lane << 1);
      end
    end
  end

  // ==========================================================================
  // Digit roles
  // ==========================================================================

  logic [2:0]        digit     [0:DIGITS-1];
  logic [2:0]        digit_max [0:DIGITS-1];
  logic [DIGITS-1:0] counted;
  logic [DIGITS-1:0] at_max;
  logic [DIGITS-1:0] in_inner;
  logic [DIGITS-1:0] in_middle;
  logic [DIGITS-1:0] in_outer;
  logic [DIGITS:0]   carry;
  logic              cycle_present;
  logic              cycle_at_max;
  logic              inner_carry;
  logic              inner_full;
  logic              middle_full;
  logic              outer_full;
  logic              pass_last;

  assign cycle_present = (pass_radix != RADIX_4);
  assign cycle_at_max  = at_max[pass_index];
  assign inner_carry   = !cycle_present || cycle_at_max;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      case (radix_codes[2*i +: 2])
        RADIX_4 : digit_max[i] = 3'd3;
        RADIX_2 : digit_max[i] = 3'd1;
        RADIX_3 : digit_max[i] = 3'd2;
        default : digit_max[i] = 3'd4;
      endcase
      at_max[i]    = (digit[i] == digit_max[i]);
      counted[i]   = (3'(i) < passes) && (3'(i) != lane_digit) && !(cycle_present && 3'(i) == pass_index);
      in_inner[i]  = counted[i] && (3'(i) > pass_index);
      in_middle[i] = counted[i] && (3'(i) > lane_digit) && (3'(i) < pass_index);
      in_outer[i]  = counted[i] && (i > 0) && (3'(i) < lane_digit);
    end
  end

  // The pass digit of a radix-2, 3 or 5 pass counts fastest, then the others
  // from the last digit up, so the carry chain starts at the cycle digit.
  always_comb begin
    carry[DIGITS] = running && inner_carry;
    for (int i = DIGITS - 1; i >= 0; i--) begin
      carry[i] = carry[i+1] && (!counted[i] || at_max[i]);
    end
    inner_full  = &(at_max | ~in_inner);
    middle_full = &(at_max | ~in_middle);
    outer_full  = &(at_max | ~in_outer);
    pass_last   = carry[0];
  end

  // ==========================================================================
  // Digit counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (pass_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DIGITS; i++) begin
      if (start) begin
        digit[i] <= 3'd0;
      end else if (running && cycle_present && 3'(i) == pass_index) begin
        digit[i] <= cycle_at_max ? 3'd0 : digit[i] + 3'd1;
      end else if (counted[i] && carry[i+1]) begin
        digit[i] <= at_max[i] ? 3'd0 : digit[i] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Word levels
  // ==========================================================================

  // The word of lane 0 is the sum of four levels, one per group of digits:
  // the cycle digit, the digits after the pass, the digits between the lane
  // digit and the pass, and the digits between d_1 and the lane digit.
  logic [8:0] cycle_word;
  logic [8:0] inner_word;
  logic [8:0] middle_word;
  logic [8:0] outer_word;
  logic       middle_carry;
  logic       outer_carry;

  assign middle_carry = running && inner_carry && inner_full;
  assign outer_carry  = middle_carry && middle_full;

  always_ff @(posedge clk) begin
    if (start) begin
      cycle_word  <= '0;
      inner_word  <= '0;
      middle_word <= '0;
      outer_word  <= '0;
    end else begin
      if (running && cycle_present) begin
        cycle_word <= cycle_at_max ? 9'd0 : cycle_word + span_pass;
      end
      if (running && inner_carry) begin
        inner_word <= inner_full ? 9'd0 : inner_word + 9'd1;
      end
      if (middle_carry) begin
        middle_word <= middle_full ? 9'd0 : middle_word + span_group;
      end
      if (outer_carry) begin
        outer_word <= outer_full ? 9'd0 : outer_word + span_block;
      end
    end
  end

  // ==========================================================================
  // Twiddle phase accumulators
  // ==========================================================================

  // inner_phase is j R_p INV_M and triple_phase three times that, both mod
  // 2^32. cycle_phase is c times inner_phase in radix-2, 3 and 5 passes.
  logic [31:0] inner_phase;
  logic [31:0] triple_phase;
  logic [31:0] cycle_phase;

  always_ff @(posedge clk) begin
    if (start) begin
      inner_phase  <= '0;
      triple_phase <= '0;
      cycle_phase  <= '0;
    end else begin
      if (running && inner_carry) begin
        inner_phase  <= inner_full ? 32'd0 : inner_phase + step;
        triple_phase <= inner_full ? 32'd0 : triple_phase + step_triple;
      end
      if (running && cycle_present) begin
        cycle_phase <= cycle_at_max ? 32'd0 : cycle_phase + inner_phase;
      end
    end
  end

  // ==========================================================================
  // Lane address and phase registers
  // ==========================================================================

  logic [1:0]  digit_sum;
  logic [8:0]  base_word;
  logic [31:0] lane_phase [0:3];

  always_comb begin
    digit_sum = 2'd0;
    for (int i = 0; i < DIGITS; i++) begin
      digit_sum = digit_sum + digit[i][1:0];
    end
    base_word = outer_word + middle_word + inner_word + cycle_word;
    if (cycle_present) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase[lane] = cycle_phase;
      end
    end else begin
      lane_phase[0] = 32'd0;
      lane_phase[1] = inner_phase;
      lane_phase[2] = inner_phase << 1;
      lane_phase[3] = triple_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid  <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      addr_valid  <= running;
      phase_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      addr_bank      <= digit_sum;
      addr_radix     <= pass_radix;
      addr_cycle     <= cycle_present ? digit[pass_index] : 3'd0;
      addr_word[8:0] <= base_word;
      for (int lane = 1; lane < LANES; lane++) begin
        addr_word[9*lane +: 9] <= base_word + lane_offset[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        phase[16*lane +: 16] <= 16'((lane_phase[lane] + 32'h0000_8000) >> 16);
      end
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

  lane_digit_radix_4 : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    start |-> start_codes[2*start_lane_digit +: 2] == RADIX_4
  );

  word_in_range : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    running |-> base_word < 9'd300
  );

`endif

endmodule
