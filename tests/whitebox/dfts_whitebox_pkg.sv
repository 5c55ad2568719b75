// ============================================================================
// dfts_whitebox_pkg.sv  Shared state of the internal-state bench
// ============================================================================

package dfts_whitebox_pkg;

  // ==========================================================================
  // Phases
  // ==========================================================================

  // The bench sets these at rising clock edges, and the checkers read them
  // at the falling edge of clk, when the design has settled.
  bit checks_on  = 1'b0;
  bit core_reset = 1'b0;
  bit axi_reset  = 1'b0;
  bit state_idle = 1'b0;
  bit gates_idle = 1'b0;
  bit map_quiet  = 1'b0;

  // cycles in which each group of checks applied
  int reset_cycles = 0;
  int idle_cycles  = 0;
  int gate_cycles  = 0;
  int products     = 0;

  function automatic string phase_name();
    return core_reset ? "in core reset" : "while the block is idle";
  endfunction

  // ==========================================================================
  // Attached checkers
  // ==========================================================================

  int banks       = 0;
  int map_rams    = 0;
  int gates       = 0;
  int crossbars   = 0;
  int generators  = 0;
  int twiddles    = 0;
  int multipliers = 0;

  // ==========================================================================
  // Port selections
  // ==========================================================================

  string bank_names  [8];
  int    bank_writes [8];
  int    bank_reads  [8];
  int    map_writes  = 0;
  int    map_reads   = 0;

  function automatic int add_bank(string name);
    int index = banks;
    banks++;
    if (index < 8) begin
      bank_names[index]  = name;
      bank_writes[index] = 0;
      bank_reads[index]  = 0;
    end
    return index;
  endfunction

endpackage
