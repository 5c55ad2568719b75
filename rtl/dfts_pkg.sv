// ============================================================================
// dfts_pkg.sv  Symbol descriptor and shared constants
// ============================================================================

package dfts_pkg;

  import dfts_tables_pkg::*;

  localparam int LANES     = 4;
  localparam int SETS      = 2;
  localparam int WORD_BITS = 9;

  // radix codes
  localparam logic [1:0] RADIX_4 = 2'd0;
  localparam logic [1:0] RADIX_2 = 2'd1;
  localparam logic [1:0] RADIX_3 = 2'd2;
  localparam logic [1:0] RADIX_5 = 2'd3;

  // IRQ_STATUS bit order
  localparam int EVT_DONE   = 0;
  localparam int EVT_LEN    = 1;
  localparam int EVT_SIZE   = 2;
  localparam int EVT_MARKER = 3;
  localparam int EVT_FLIP   = 4;

  typedef struct packed {
    logic         zero;
    logic         page;
    logic [6:0]   n_rb;
    logic [15:0]  gain0;
    logic [15:0]  gain1;
    logic [191:0] taper;
    plan_t        plan;
  } desc_t;

endpackage
