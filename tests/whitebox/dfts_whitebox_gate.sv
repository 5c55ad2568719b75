// ============================================================================
// dfts_whitebox_gate.sv  Enable checks at one clock gate
// ============================================================================

module dfts_whitebox_gate (
  input logic core_clk,
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  localparam int AXI_RELEASE_CYCLES = 6;

  string      name;
  gate_kind_e kind;
  bit         axi_gate;
  bit         was_idle;
  bit         was_map_quiet;
  int         axi_clear_cycles;

  initial begin
    name = $sformatf("%m");
    kind = gate_kind(name);
    axi_gate = kind == AXI_REGISTER_GATE || kind == CONFIG_GATE;
    gates++;
    gate_counts[kind]++;
    was_idle         = 1'b0;
    was_map_quiet    = 1'b0;
    axi_clear_cycles = 0;
  end

  // The gate latches its enable while its clock is low, so the level seen at
  // a falling edge of clk in that phase decides whether the next rising edge
  // passes. A gate on axi_clk is judged only at the falling edge of clk in
  // the low half of the AXI cycle.
  always @(negedge core_clk) begin
    if (checks_on && !(axi_gate && clk !== 1'b0)) begin
      case (kind)

        // unit gates
        UNIT_GATE: begin
          if (core_reset && enable !== 1'b1)
            report_repeated("gate closed in core reset",
                            $sformatf("%s: clock gate closed in core reset", name));
          if (gates_idle && (enable | test_enable) !== 1'b0)
            report_error($sformatf("%s: clock gate open while the block is idle", name));
        end

        // bank ports and the mapper's map port, closed from the second idle
        // cycle on, once the trailing edge of the last select has passed
        BANK_PORT_GATE, MAP_READ_GATE: begin
          if (core_reset && enable !== 1'b1)
            report_repeated("port gate closed in core reset",
                            $sformatf("%s: port clock gate closed in core reset", name));
          if (gates_idle && was_idle && (enable | test_enable) !== 1'b0)
            report_error($sformatf("%s: port clock gate open while the block is idle", name));
        end

        // Map port 0 follows AXI traffic and the AXI reset alone. The
        // internal AXI reset ends up to two AXI cycles after the bench's
        // flag, so the gate is judged closed from three AXI cycles after it.
        MAP_ACCESS_GATE: begin
          if (axi_reset && enable !== 1'b1)
            report_repeated("port gate closed in AXI reset",
                            $sformatf("%s: port clock gate closed in AXI reset", name));
          if (map_quiet && was_map_quiet && axi_clear_cycles >= AXI_RELEASE_CYCLES &&
              (enable | test_enable) !== 1'b0)
            report_error($sformatf("%s: port clock gate open without map traffic", name));
        end

        // Register gates of the core units need not be open in reset.
        CORE_REGISTER_GATE: begin
          if (gates_idle && (enable | test_enable) !== 1'b0)
            report_error($sformatf("%s: register clock gate open while the block is idle", name));
        end

        // Register gates that follow AXI traffic, judged as map port 0
        MAP_PORT_REGISTER_GATE, AXI_REGISTER_GATE, CONFIG_GATE: begin
          if (kind == CONFIG_GATE && axi_reset && enable !== 1'b1)
            report_repeated("configuration gate closed in AXI reset",
                            $sformatf("%s: register clock gate closed in AXI reset", name));
          if (map_quiet && was_map_quiet && axi_clear_cycles >= AXI_RELEASE_CYCLES &&
              (enable | test_enable) !== 1'b0)
            report_error($sformatf("%s: register clock gate open without AXI traffic", name));
        end

        default: ;
      endcase
    end
    was_idle         = gates_idle;
    was_map_quiet    = map_quiet;
    axi_clear_cycles = axi_reset ? 0 : axi_clear_cycles + 1;
  end

endmodule
