// ============================================================================
// dfts_whitebox_sram.sv  Port selection checks at one SRAM macro
// ============================================================================

module dfts_whitebox_sram #(
  parameter bit MAP_RAM = 1'b0
) (
  input logic       clk,
  input logic       axi_clk,
  input logic       write_select_n,
  input logic       write_enable_n,
  input logic       read_select_n,
  input logic [7:0] read_address
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  string name;
  int    index;

  initial begin
    name = $sformatf("%m");
    if (MAP_RAM)
      map_rams++;
    else
      index = add_bank(name);
  end

  // A select seen in a cycle is registered by the macro at the next edge.
  always @(negedge clk) begin
    if (MAP_RAM) begin
      map_access_now   = write_select_n === 1'b0;
      map_read_now     = read_select_n === 1'b0;
      map_read_address = read_address;
    end else if (index < 8) begin
      bank_write_now[index] = write_select_n === 1'b0;
      bank_read_now[index]  = read_select_n === 1'b0;
    end

    if (checks_on) begin

      // accesses registered at the first edge of the core reset
      if (core_pin_edges == 2) begin
        if (MAP_RAM) begin
          cuts[CUT_MAP_READ] += int'(read_select_n === 1'b0);
        end else begin
          cuts[CUT_BANK_WRITE] += int'(write_select_n === 1'b0);
          cuts[CUT_BANK_READ]  += int'(read_select_n === 1'b0);
        end
      end

      // The internal AXI reset rises at an AXI edge, and map port 0, on
      // clk, sees it first at the clk edge after, where a held write can
      // be cut. A read is never held, so it is counted when the AXI edge
      // registers it and the reset acts first at its trailing edge.
      if (MAP_RAM && write_select_n === 1'b0) begin
        if (axi_pin_edges == 2 && axi_clk && write_enable_n === 1'b0)
          cuts[CUT_MAP_ACCESS_WRITE]++;
        if (axi_pin_edges == 1 && !axi_clk && write_enable_n === 1'b1)
          cuts[CUT_MAP_ACCESS_READ]++;
      end

      // selection counts
      if (MAP_RAM) begin
        map_writes += int'(write_select_n === 1'b0);
        map_reads  += int'(read_select_n === 1'b0);
      end else if (index < 8) begin
        bank_writes[index] += int'(write_select_n === 1'b0);
        bank_reads[index]  += int'(read_select_n === 1'b0);
      end

      // core reset: the banks and the mapper's map port are deselected
      if (core_reset) begin
        if (!MAP_RAM && write_select_n !== 1'b1)
          report_error($sformatf("%s: write port selected in core reset", name));
        if (read_select_n !== 1'b1)
          report_error($sformatf("%s: read port selected in core reset", name));
      end

      // AXI reset: the register file's map port is deselected
      if (MAP_RAM && axi_reset && write_select_n !== 1'b1)
        report_error($sformatf("%s: register-file port selected in AXI reset", name));

      // idle block: no port selected, except the map port during AXI traffic
      if (state_idle) begin
        if (write_select_n !== 1'b1 && !(MAP_RAM && !map_quiet))
          report_error($sformatf("%s: port 0 selected while the block is idle", name));
        if (read_select_n !== 1'b1)
          report_error($sformatf("%s: port 1 selected while the block is idle", name));
      end
    end
  end

endmodule
