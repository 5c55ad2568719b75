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
  int port_clocks = 0;
  int gates       = 0;
  int crossbars   = 0;
  int generators  = 0;
  int twiddles    = 0;
  int multipliers = 0;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  typedef enum int {
    UNIT_GATE,
    BANK_PORT_GATE,
    MAP_ACCESS_GATE,
    MAP_READ_GATE
  } gate_kind_e;

  int gate_counts [4] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Gates are told apart by the wrapper instances in their path, which a
  // flattened netlist keeps in its escaped instance names. A port gate of
  // any other name counts as a unit gate and fails the attach counts.
  function automatic gate_kind_e gate_kind(string name);
    bit port_gate = contains(name, "u_wr_clock_gate") || contains(name, "u_rd_clock_gate") ||
                    contains(name, "u_rw_clock_gate");
    if (port_gate && contains(name, "u_map_ram"))
      return contains(name, "u_rd_clock_gate") ? MAP_READ_GATE : MAP_ACCESS_GATE;
    if (port_gate && contains(name, "u_bank_"))
      return BANK_PORT_GATE;
    return UNIT_GATE;
  endfunction

  // ==========================================================================
  // Port clock edges
  // ==========================================================================

  // edges checked, by port group (bank port 0 and 1, map port 0 and 1) and
  // by kind (select, trailing, reset)
  localparam int PORT_GROUPS = 4;
  localparam int EDGE_KINDS  = 3;

  int port_edges [PORT_GROUPS][EDGE_KINDS] = '{default: '{default: 0}};

  function automatic string port_group_name(int group);
    case (group)
      0:       return "bank port 0";
      1:       return "bank port 1";
      2:       return "map port 0";
      default: return "map port 1";
    endcase
  endfunction

  function automatic string edge_kind_name(int kind);
    case (kind)
      0:       return "select";
      1:       return "trailing";
      default: return "reset";
    endcase
  endfunction

  // ==========================================================================
  // Reset cuts
  // ==========================================================================

  // Edges at which each reset pin has been sampled low, set by the bench at
  // the rising edges of the pin's own clock. The internal reset rises at
  // the second such edge and acts first at the clk edge after it.
  int core_pin_edges = 0;
  int axi_pin_edges  = 0;

  typedef enum int {
    CUT_BANK_WRITE,
    CUT_BANK_READ,
    CUT_MAP_READ,
    CUT_MAP_ACCESS_WRITE,
    CUT_MAP_ACCESS_READ
  } cut_kind_e;

  localparam int CUT_KINDS = 5;

  int cuts [CUT_KINDS] = '{default: 0};

  function automatic string cut_kind_name(int kind);
    case (kind)
      CUT_BANK_WRITE:       return "bank port 0 writes cut by the core reset";
      CUT_BANK_READ:        return "bank port 1 reads cut by the core reset";
      CUT_MAP_READ:         return "map port 1 reads cut by the core reset";
      CUT_MAP_ACCESS_WRITE: return "map port 0 writes cut by the AXI reset";
      default:              return "map port 0 reads trailed by the AXI reset";
    endcase
  endfunction

  // selects of the last cycle, for the bench to time a reset pin on
  bit         bank_write_now [8] = '{default: 1'b0};
  bit         bank_read_now  [8] = '{default: 1'b0};
  bit         map_read_now   = 1'b0;
  bit         map_access_now = 1'b0;
  logic [7:0] map_read_address;

  // ==========================================================================
  // Repeated errors
  // ==========================================================================

  // A gate held closed through a reset fails in every cycle of it. Only the
  // first few errors of such a kind are reported, so that they neither fill
  // the printed errors nor reach the error limit before later checks run.
  localparam int KIND_REPORTS = 4;

  int kind_errors [string];
  int repeated_errors = 0;

  function automatic void report_repeated(string kind, string message);
    if (!kind_errors.exists(kind))
      kind_errors[kind] = 0;
    kind_errors[kind]++;
    if (kind_errors[kind] <= KIND_REPORTS)
      dfts_tb_pkg::report_error(message);
    else
      repeated_errors++;
  endfunction

  // ==========================================================================
  // Port selection counts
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
