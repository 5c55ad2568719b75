// ============================================================================
// dfts_whitebox_ctrl.sv  Gated registers of the controller
// ============================================================================

module dfts_whitebox_ctrl
  import dfts_pkg::*;
(
  input logic        clk,

  // descriptors
  input logic        load_done,
  input logic        load_set,
  input desc_t       load_desc,
  input desc_t       set_desc_0,
  input desc_t       set_desc_1,

  // span chain, digit 0 in the low bits
  input desc_t       run_desc,
  input logic        advance,
  input logic [71:0] span,

  // pass registers
  input logic        pass_load,
  input logic [58:0] pass_next,
  input logic [58:0] pass_registers
);

  import dfts_whitebox_pkg::*;

  localparam int DIGITS = 8;

  string name;

  initial begin
    name = $sformatf("%m");
    ctrl_registers++;
  end

  // descriptors
  dfts_whitebox_shadow #(.WIDTH($bits(desc_t)), .NAME("set_desc[0]")) desc_0_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (load_done && !load_set),
    .data     (load_desc),
    .register (set_desc_0)
  );

  dfts_whitebox_shadow #(.WIDTH($bits(desc_t)), .NAME("set_desc[1]")) desc_1_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (load_done && load_set),
    .data     (load_desc),
    .register (set_desc_1)
  );

  // pass registers
  dfts_whitebox_shadow #(.WIDTH(59), .NAME("pass_span, pass_span_group, pass_span_lane and pass_step"))
    pass_shadow (
    .core_clk (clk),
    .clk      (clk),
    .load     (pass_load),
    .data     (pass_next),
    .register (pass_registers)
  );

  // Span chain
  // The chains are compared digit by digit in the cycle before each pass
  // start after the first. The values loaded at a swap are left out,
  // because even an ungated chain still holds those of the previous symbol
  // then, and pass 1 does not read them.
  logic [8:0]  chain [0:DIGITS-1];
  logic [15:0] plan_radix;
  logic [2:0]  last_pass;

  assign plan_radix = {4'd0, run_desc.plan.radix};
  assign last_pass  = run_desc.plan.passes - 3'd1;

  always @(posedge clk) begin
    for (int i = 0; i < DIGITS; i++) begin
      if (3'(i) == last_pass) begin
        chain[i] <= 9'd1;
      end else if (i < DIGITS - 1 && 3'(i) < last_pass) begin
        case (plan_radix[2*(i+1) +: 2])
          RADIX_4 : chain[i] <= chain[i+1] << 2;
          RADIX_2 : chain[i] <= chain[i+1] << 1;
          RADIX_3 : chain[i] <= chain[i+1] + (chain[i+1] << 1);
          default : chain[i] <= chain[i+1] + (chain[i+1] << 2);
        endcase
      end else begin
        chain[i] <= 9'd0;
      end
    end
  end

  always @(negedge clk) begin
    if (checks_on && advance === 1'b1) begin
      group_checks[GROUP_CTRL_SPAN]++;
      for (int i = 0; i < DIGITS; i++)
        if (span[9*i +: 9] !== chain[i])
          report_repeated("span digit",
                          $sformatf("%s: span digit %0d holds %0d at a pass start, where an ungated chain gives %0d",
                                    name, i, span[9*i +: 9], chain[i]));
    end
  end

  // group loads
  always @(posedge clk) begin
    if (checks_on) begin
      group_checks[GROUP_CTRL_DESC] += int'(load_done === 1'b1);
      group_checks[GROUP_CTRL_PASS] += int'(pass_load === 1'b1);
    end
  end

endmodule
