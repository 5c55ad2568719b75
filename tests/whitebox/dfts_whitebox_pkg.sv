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
  int reset_cycles    = 0;
  int idle_cycles     = 0;
  int gate_cycles     = 0;
  int axi_gate_cycles = 0;
  int products        = 0;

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

  // register checkers of the gated units
  int port_registers     = 0;
  int xbar_registers     = 0;
  int ctrl_registers     = 0;
  int map_port_registers = 0;
  int regs_registers     = 0;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  typedef enum int {
    UNIT_GATE,
    BANK_PORT_GATE,
    MAP_ACCESS_GATE,
    MAP_READ_GATE,
    CORE_REGISTER_GATE,
    MAP_PORT_REGISTER_GATE,
    AXI_REGISTER_GATE,
    CONFIG_GATE
  } gate_kind_e;

  localparam int GATE_KINDS = 8;

  int gate_counts [GATE_KINDS] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // register gates of the core units
  function automatic bit core_register_gate(string name);
    if (contains(name, "u_port_"))
      return contains(name, "u_read_clock_gate") || contains(name, "u_write_clock_gate") ||
             contains(name, "u_capture_clock_gate");
    if (contains(name, "u_xbar"))
      return contains(name, "u_map_request_clock_gate") || contains(name, "u_load_request_clock_gate") ||
             contains(name, "u_tag_clock_gate") || contains(name, "u_lane_clock_gate") ||
             contains(name, "u_map_data_clock_gate");
    if (contains(name, "u_ctrl"))
      return contains(name, "u_desc_clock_gate") || contains(name, "u_span_clock_gate") ||
             contains(name, "u_pass_clock_gate");
    return 1'b0;
  endfunction

  // Gates are told apart by the wrapper instances in their path, which a
  // flattened netlist keeps in its escaped instance names. A gate of any
  // other name counts as a unit gate and fails the attach counts.
  function automatic gate_kind_e gate_kind(string name);
    bit port_gate = contains(name, "u_wr_clock_gate") || contains(name, "u_rd_clock_gate") ||
                    contains(name, "u_rw_clock_gate");
    if (port_gate && contains(name, "u_map_ram"))
      return contains(name, "u_rd_clock_gate") ? MAP_READ_GATE : MAP_ACCESS_GATE;
    if (port_gate && contains(name, "u_bank_"))
      return BANK_PORT_GATE;
    if (contains(name, "u_map_port") &&
        (contains(name, "u_request_clock_gate") || contains(name, "u_read_data_clock_gate")))
      return MAP_PORT_REGISTER_GATE;
    if (contains(name, "u_regs") && contains(name, "u_config_clock_gate"))
      return CONFIG_GATE;
    if (contains(name, "u_regs") &&
        (contains(name, "u_aw_clock_gate") || contains(name, "u_w_clock_gate") ||
         contains(name, "u_ar_clock_gate") || contains(name, "u_request_clock_gate") ||
         contains(name, "u_read_data_clock_gate")))
      return AXI_REGISTER_GATE;
    if (core_register_gate(name))
      return CORE_REGISTER_GATE;
    return UNIT_GATE;
  endfunction

  // ==========================================================================
  // Gated register groups
  // ==========================================================================

  // Each group is the set of registers behind one register clock gate. A
  // group check applies at every edge at which the group loads, and for the
  // crossbar tags and the span chain in every cycle in which they are read.
  typedef enum int {
    GROUP_PORT_READ,
    GROUP_PORT_WRITE,
    GROUP_PORT_CAPTURE,
    GROUP_XBAR_MAP_REQUEST,
    GROUP_XBAR_LOAD_REQUEST,
    GROUP_XBAR_TAG_1,
    GROUP_XBAR_TAG_2,
    GROUP_XBAR_TAG_3,
    GROUP_XBAR_LANE,
    GROUP_XBAR_MAP_DATA,
    GROUP_CTRL_DESC,
    GROUP_CTRL_SPAN,
    GROUP_CTRL_PASS,
    GROUP_MAP_PORT_REQUEST,
    GROUP_MAP_PORT_READ_DATA,
    GROUP_REGS_AW,
    GROUP_REGS_W,
    GROUP_REGS_AR,
    GROUP_REGS_CONFIG,
    GROUP_REGS_REQUEST,
    GROUP_REGS_READ_DATA
  } register_group_e;

  localparam int REGISTER_GROUPS = 21;

  int group_checks [REGISTER_GROUPS] = '{default: 0};

  function automatic string group_name(int group);
    case (group)
      GROUP_PORT_READ:          return "bank port read address";
      GROUP_PORT_WRITE:         return "bank port write address and data";
      GROUP_PORT_CAPTURE:       return "bank port read capture";
      GROUP_XBAR_MAP_REQUEST:   return "crossbar mapper request";
      GROUP_XBAR_LOAD_REQUEST:  return "crossbar load request";
      GROUP_XBAR_TAG_1:         return "crossbar tag stage 1";
      GROUP_XBAR_TAG_2:         return "crossbar tag stage 2";
      GROUP_XBAR_TAG_3:         return "crossbar tag stage 3";
      GROUP_XBAR_LANE:          return "crossbar lane";
      GROUP_XBAR_MAP_DATA:      return "crossbar mapper data";
      GROUP_CTRL_DESC:          return "controller descriptor";
      GROUP_CTRL_SPAN:          return "controller span chain";
      GROUP_CTRL_PASS:          return "controller pass";
      GROUP_MAP_PORT_REQUEST:   return "map port request";
      GROUP_MAP_PORT_READ_DATA: return "map port read data";
      GROUP_REGS_AW:            return "register file write address";
      GROUP_REGS_W:             return "register file write data";
      GROUP_REGS_AR:            return "register file read address";
      GROUP_REGS_CONFIG:        return "register file configuration";
      GROUP_REGS_REQUEST:       return "register file map request";
      default:                  return "register file read data";
    endcase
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
