// ============================================================================
// dfts_whitebox_regs.sv  Gated registers of the register file
// ============================================================================

module dfts_whitebox_regs (
  input logic         core_clk,
  input logic         axi_clk,
  input logic         axi_rst,

  // address and data capture
  input logic         aw_take,
  input logic [9:0]   aw_next,
  input logic [9:0]   aw_word,
  input logic         w_take,
  input logic [35:0]  w_next,
  input logic [35:0]  w_registers,
  input logic         ar_take,
  input logic [9:0]   ar_next,
  input logic [9:0]   ar_word,

  // configuration, loaded from aw_word, w_data and w_strb
  input logic         write_regs,
  input logic [31:0]  w_data,
  input logic [3:0]   w_strb,
  input logic         enable,
  input logic [4:0]   irq_enable,
  input logic [6:0]   page_size_0,
  input logic [6:0]   page_size_1,
  input logic [31:0]  gain_0,
  input logic [31:0]  gain_1,
  input logic [191:0] taper,

  // map request
  input logic         write_start,
  input logic         read_start,
  input logic         map_we,
  input logic [7:0]   map_addr,
  input logic [31:0]  map_wdata,
  input logic [3:0]   map_wstrb,

  // read data
  input logic         map_done,
  input logic [31:0]  read_value,
  input logic [31:0]  map_rdata,
  input logic [31:0]  s_axi_rdata
);

  import dfts_tb_pkg::*;
  import dfts_whitebox_pkg::*;

  // reset values of the specification
  localparam logic [6:0]  RESET_SIZE  = 7'd100;
  localparam logic [15:0] RESET_GAIN  = 16'h0100;
  localparam logic [15:0] RESET_TAPER = 16'h8000;
  localparam int          WEIGHTS     = 12;

  initial regs_registers++;

  // address and data capture
  dfts_whitebox_shadow #(.WIDTH(10), .NAME("aw_word")) aw_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (aw_take),
    .data     (aw_next),
    .register (aw_word)
  );

  dfts_whitebox_shadow #(.WIDTH(36), .NAME("w_data and w_strb")) w_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (w_take),
    .data     (w_next),
    .register (w_registers)
  );

  dfts_whitebox_shadow #(.WIDTH(10), .NAME("ar_word")) ar_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (ar_take),
    .data     (ar_next),
    .register (ar_word)
  );

  // Configuration
  // Each register loads in the AXI reset and on a write to its own word,
  // with the byte strobes that apply to it.
  logic [31:0] byte_mask;
  logic        written [6];

  assign byte_mask  = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign written[0] = write_regs && aw_word == REG_CTRL[11:2] && w_strb[0];
  assign written[1] = write_regs && aw_word == REG_IRQ_ENABLE[11:2] && w_strb[0];
  assign written[2] = write_regs && aw_word == REG_PAGE0_SIZE[11:2] && w_strb[0];
  assign written[3] = write_regs && aw_word == REG_PAGE1_SIZE[11:2] && w_strb[0];
  assign written[4] = write_regs && aw_word == REG_PAGE0_GAIN[11:2];
  assign written[5] = write_regs && aw_word == REG_PAGE1_GAIN[11:2];

  dfts_whitebox_shadow #(.WIDTH(1), .NAME("enable")) enable_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[0]),
    .data     (axi_rst ? 1'b0 : w_data[0]),
    .register (enable)
  );

  dfts_whitebox_shadow #(.WIDTH(5), .NAME("irq_enable")) irq_enable_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[1]),
    .data     (axi_rst ? 5'd0 : w_data[4:0]),
    .register (irq_enable)
  );

  dfts_whitebox_shadow #(.WIDTH(7), .NAME("page_size[0]")) size_0_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[2]),
    .data     (axi_rst ? RESET_SIZE : w_data[6:0]),
    .register (page_size_0)
  );

  dfts_whitebox_shadow #(.WIDTH(7), .NAME("page_size[1]")) size_1_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[3]),
    .data     (axi_rst ? RESET_SIZE : w_data[6:0]),
    .register (page_size_1)
  );

  dfts_whitebox_shadow #(.WIDTH(32), .NAME("page_gain1[0] and page_gain0[0]")) gain_0_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[4]),
    .data     (axi_rst ? {RESET_GAIN, RESET_GAIN} : (gain_0 & ~byte_mask) | (w_data & byte_mask)),
    .register (gain_0)
  );

  dfts_whitebox_shadow #(.WIDTH(32), .NAME("page_gain1[1] and page_gain0[1]")) gain_1_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (axi_rst || written[5]),
    .data     (axi_rst ? {RESET_GAIN, RESET_GAIN} : (gain_1 & ~byte_mask) | (w_data & byte_mask)),
    .register (gain_1)
  );

  for (genvar weight = 0; weight < WEIGHTS; weight++) begin : g_taper
    logic        taper_written;
    logic [15:0] taper_next;

    assign taper_written = write_regs && aw_word == 10'(REG_TAPER[11:2] + weight);
    assign taper_next    = axi_rst ? RESET_TAPER
                                   : (taper[16*weight +: 16] & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);

    dfts_whitebox_shadow #(.WIDTH(16), .NAME("taper weight")) taper_shadow (
      .core_clk (core_clk),
      .clk      (axi_clk),
      .load     (axi_rst || taper_written),
      .data     (taper_next),
      .register (taper[16*weight +: 16])
    );
  end

  // Map request
  // A read start keeps the write data and strobes.
  dfts_whitebox_shadow #(.WIDTH(9), .NAME("map_we and map_addr")) request_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (write_start || read_start),
    .data     (write_start ? {1'b1, aw_word[7:0]} : {1'b0, ar_word[7:0]}),
    .register ({map_we, map_addr})
  );

  dfts_whitebox_shadow #(.WIDTH(36), .NAME("map_wdata and map_wstrb")) request_data_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (write_start),
    .data     ({w_data, w_strb}),
    .register ({map_wdata, map_wstrb})
  );

  // Read data
  // Map read data completes a read started earlier, so it wins over a
  // register read started at the same edge.
  dfts_whitebox_shadow #(.WIDTH(32), .NAME("s_axi_rdata")) read_data_shadow (
    .core_clk (core_clk),
    .clk      (axi_clk),
    .load     (read_start || (map_done && !map_we)),
    .data     ((map_done && !map_we) ? map_rdata : read_value),
    .register (s_axi_rdata)
  );

  // group loads
  always @(posedge axi_clk) begin
    if (checks_on) begin
      group_checks[GROUP_REGS_AW]        += int'(aw_take === 1'b1);
      group_checks[GROUP_REGS_W]         += int'(w_take === 1'b1);
      group_checks[GROUP_REGS_AR]        += int'(ar_take === 1'b1);
      group_checks[GROUP_REGS_CONFIG]    += int'((axi_rst || write_regs) === 1'b1);
      group_checks[GROUP_REGS_REQUEST]   += int'((write_start || read_start) === 1'b1);
      group_checks[GROUP_REGS_READ_DATA] += int'((read_start || (map_done && !map_we)) === 1'b1);
    end
  end

endmodule
