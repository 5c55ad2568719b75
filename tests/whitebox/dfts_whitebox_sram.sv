// ============================================================================
// dfts_whitebox_sram.sv  Port selection checks at one SRAM macro
// ============================================================================

module dfts_whitebox_sram #(
  parameter bit MAP_RAM = 1'b0
) (
  input logic clk,
  input logic write_select_n,
  input logic read_select_n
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
    if (checks_on) begin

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
