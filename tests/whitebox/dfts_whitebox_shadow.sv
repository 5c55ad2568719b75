// ============================================================================
// dfts_whitebox_shadow.sv  Ungated copy of one gated register
// ============================================================================

module dfts_whitebox_shadow #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "register"
) (
  input logic             core_clk,
  input logic             clk,
  input logic             load,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] register
);

  import dfts_whitebox_pkg::*;

  logic [WIDTH-1:0] shadow;
  bit               loaded;
  int               loads;
  int               loads_seen;
  bit               differed;

  initial begin
    loaded     = 1'b0;
    loads      = 0;
    loads_seen = 0;
    differed   = 1'b0;
  end

  // clk is the ungated clock of the register's domain. Loads before the
  // checks start may come from a random start state, so the copy is
  // compared only once it has loaded with the checks on.
  always @(posedge clk) begin
    if (load === 1'b1) begin
      shadow <= data;
      loads  <= loads + 1;
      if (checks_on)
        loaded <= 1'b1;
    end
  end

  // A mismatch is reported when it appears, at the first falling edge after
  // a load or after a change of the register between loads.
  always @(negedge core_clk) begin
    if (checks_on && loaded) begin
      if (register !== shadow && (loads != loads_seen || !differed))
        report_repeated({"register ", NAME},
                        $sformatf("%m: register %s holds %h, where its load enable gives %h",
                                  NAME, register, shadow));
      differed = register !== shadow;
    end
    loads_seen = loads;
  end

endmodule
