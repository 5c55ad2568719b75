// ============================================================================
// dfts_regs.sv  AXI4-Lite registers, map window and events
// ============================================================================

module dfts_regs (
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // register outputs to the core
  output logic         enable,
  output logic [6:0]   page_size  [0:1],
  output logic [15:0]  page_gain0 [0:1],
  output logic [15:0]  page_gain1 [0:1],
  output logic [191:0] taper,

  // core status, bit order of STATUS
  input  logic [3:0]   status,

  // event handshake, bit order of IRQ_STATUS
  input  logic [4:0]   evt_req,
  output logic [4:0]   evt_ack,

  // map window, served by dfts_map_port on clk
  output logic         map_req,
  output logic         map_we,
  output logic [7:0]   map_addr,
  output logic [31:0]  map_wdata,
  output logic [3:0]   map_wstrb,
  input  logic         map_ack,
  input  logic [31:0]  map_rdata
);

  // word offsets
  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] WORD_PAGE0_SIZE  = 10'h004;
  localparam logic [9:0] WORD_PAGE0_GAIN  = 10'h005;
  localparam logic [9:0] WORD_PAGE1_SIZE  = 10'h006;
  localparam logic [9:0] WORD_PAGE1_GAIN  = 10'h007;
  localparam logic [9:0] WORD_TAPER0      = 10'h010;
  localparam int         TAPER_WEIGHTS    = 12;

  localparam logic [1:0] RESP_OKAY        = 2'b00;
  localparam logic [1:0] RESP_SLVERR      = 2'b10;

  localparam logic [6:0]  RESET_SIZE      = 7'd100;
  localparam logic [15:0] RESET_GAIN      = 16'h0100;
  localparam logic [15:0] RESET_TAPER     = 16'h8000;

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        busy;
  logic        write_start;
  logic        read_start;
  logic        map_done;
  logic        b_done;
  logic        r_done;
  logic        aw_have_next;
  logic        w_have_next;
  logic        ar_have_next;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic        irq_q;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // A new step waits for map_ack to fall, so the four-phase handshake with the
  // map port always returns to zero between two map accesses.
  assign busy        = map_req | map_ack | b_valid_q | r_valid_q;
  assign write_start = aw_have & w_have & ~busy;
  assign read_start  = ar_have & ~aw_have & ~w_have & ~busy;
  assign map_done    = map_req & map_ack;
  assign b_done      = s_axi_bvalid & s_axi_bready;
  assign r_done      = s_axi_rvalid & s_axi_rready;

  assign aw_have_next = (aw_have | aw_take) & ~b_done;
  assign w_have_next  = (w_have | w_take) & ~b_done;
  assign ar_have_next = (ar_have | ar_take) & ~r_done;

  // The load enables stay on the registers behind each clock gate of this
  // unit, so a gate that opens too often changes no state.
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  dfts_clock_gate u_aw_clock_gate (
    .clk         (axi_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  dfts_clock_gate u_w_clock_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  dfts_clock_gate u_ar_clock_gate (
    .clk         (axi_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge w_clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk) begin
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // A channel of a write stays ready until it is taken, and a read taken in
  // the same cycle as a write waits behind it.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_have     <= 1'b0;
      w_have      <= 1'b0;
      ar_have     <= 1'b0;
      aw_ready_q  <= 1'b0;
      w_ready_q   <= 1'b0;
      ar_ready_q  <= 1'b0;
    end else begin
      aw_have     <= aw_have_next;
      w_have      <= w_have_next;
      ar_have     <= ar_have_next;
      aw_ready_q  <= ~aw_have_next & ~(ar_have_next & ~w_have_next);
      w_ready_q   <= ~w_have_next & ~(ar_have_next & ~aw_have_next);
      ar_ready_q  <= ~aw_have_next & ~w_have_next & ~ar_have_next;
    end
  end

  // The port flops still hold their old values in the first cycle of the
  // reset, so the ports are also gated with it to take and offer nothing.
  assign s_axi_awready = aw_ready_q & ~axi_rst;
  assign s_axi_wready  = w_ready_q & ~axi_rst;
  assign s_axi_arready = ar_ready_q & ~axi_rst;
  assign s_axi_bvalid  = b_valid_q & ~axi_rst;
  assign s_axi_rvalid  = r_valid_q & ~axi_rst;
  assign irq           = irq_q & ~axi_rst;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        aw_map;
  logic        ar_map;
  logic        aw_known;
  logic        ar_known;
  logic        aw_taper;
  logic        ar_taper;
  logic [3:0]  aw_taper_index;
  logic [3:0]  ar_taper_index;
  logic        write_regs;
  logic [31:0] byte_mask;

  assign aw_map         = aw_word[9:8] == 2'b01;
  assign ar_map         = ar_word[9:8] == 2'b01;
  assign aw_taper_index = 4'(aw_word - WORD_TAPER0);
  assign ar_taper_index = 4'(ar_word - WORD_TAPER0);
  assign aw_taper       = (aw_word >= WORD_TAPER0) && (aw_word < WORD_TAPER0 + 10'(TAPER_WEIGHTS));
  assign ar_taper       = (ar_word >= WORD_TAPER0) && (ar_word < WORD_TAPER0 + 10'(TAPER_WEIGHTS));
  assign aw_known       = (aw_word <= WORD_PAGE1_GAIN) || aw_taper;
  assign ar_known       = (ar_word <= WORD_PAGE1_GAIN) || ar_taper;
  assign write_regs     = write_start & aw_known;

  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [31:0] gain_word    [0:1];
  logic [31:0] gain_written [0:1];

  for (genvar page = 0; page < 2; page++) begin : g_gain
    assign gain_word[page]    = {page_gain1[page], page_gain0[page]};
    assign gain_written[page] = (gain_word[page] & ~byte_mask) | (w_data & byte_mask);
  end

  logic config_clk;

  dfts_clock_gate u_config_clock_gate (
    .clk         (axi_clk),
    .enable      (axi_rst | write_regs),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (axi_rst) begin
      enable        <= 1'b0;
      irq_enable    <= 5'd0;
      page_size[0]  <= RESET_SIZE;
      page_size[1]  <= RESET_SIZE;
      page_gain0[0] <= RESET_GAIN;
      page_gain0[1] <= RESET_GAIN;
      page_gain1[0] <= RESET_GAIN;
      page_gain1[1] <= RESET_GAIN;
      for (int i = 0; i < TAPER_WEIGHTS; i++) begin
        taper[16*i +: 16] <= RESET_TAPER;
      end
    end else if (write_regs) begin
      if (aw_word == WORD_CTRL && w_strb[0]) begin
        enable <= w_data[0];
      end
      if (aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
        irq_enable <= w_data[4:0];
      end
      if (aw_word == WORD_PAGE0_SIZE && w_strb[0]) begin
        page_size[0] <= w_data[6:0];
      end
      if (aw_word == WORD_PAGE1_SIZE && w_strb[0]) begin
        page_size[1] <= w_data[6:0];
      end
      if (aw_word == WORD_PAGE0_GAIN) begin
        page_gain0[0] <= gain_written[0][15:0];
        page_gain1[0] <= gain_written[0][31:16];
      end
      if (aw_word == WORD_PAGE1_GAIN) begin
        page_gain0[1] <= gain_written[1][15:0];
        page_gain1[1] <= gain_written[1][31:16];
      end
      for (int i = 0; i < TAPER_WEIGHTS; i++) begin
        if (aw_taper && aw_taper_index == 4'(i)) begin
          taper[16*i +: 16] <= (taper[16*i +: 16] & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        end
      end
    end
  end

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================

  // When an event and a write of 1 meet on one bit in one cycle, the bit
  // stays set.
  assign status_set   = evt_req & ~evt_ack;
  assign status_clear = (write_regs && aw_word == WORD_IRQ_STATUS && w_strb[0]) ? w_data[4:0] : 5'd0;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      evt_ack    <= 5'd0;
      irq_status <= 5'd0;
      irq_q      <= 1'b0;
    end else begin
      evt_ack    <= evt_req;
      irq_status <= (irq_status & ~status_clear) | status_set;
      irq_q      <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Map window requests
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      map_req <= 1'b0;
    end else if (map_done) begin
      map_req <= 1'b0;
    end else if (write_start && aw_map) begin
      map_req <= 1'b1;
    end else if (read_start && ar_map) begin
      map_req <= 1'b1;
    end
  end

  logic request_clk;

  dfts_clock_gate u_request_clock_gate (
    .clk         (axi_clk),
    .enable      (write_start | read_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (write_start) begin
      map_we    <= 1'b1;
      map_addr  <= aw_word[7:0];
      map_wdata <= w_data;
      map_wstrb <= w_strb;
    end else if (read_start) begin
      map_we    <= 1'b0;
      map_addr  <= ar_word[7:0];
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [31:0] read_value;
  logic        write_error;
  logic        read_error;

  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      WORD_CTRL       : read_value = {31'd0, enable};
      WORD_STATUS     : read_value = {28'd0, status};
      WORD_IRQ_STATUS : read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE : read_value = {27'd0, irq_enable};
      WORD_PAGE0_SIZE : read_value = {25'd0, page_size[0]};
      WORD_PAGE0_GAIN : read_value = gain_word[0];
      WORD_PAGE1_SIZE : read_value = {25'd0, page_size[1]};
      WORD_PAGE1_GAIN : read_value = gain_word[1];
      default         : read_value = 32'd0;
    endcase
    for (int i = 0; i < TAPER_WEIGHTS; i++) begin
      if (ar_taper && ar_taper_index == 4'(i)) begin
        read_value = {16'd0, taper[16*i +: 16]};
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      b_valid_q   <= 1'b0;
      r_valid_q   <= 1'b0;
      write_error <= 1'b0;
      read_error  <= 1'b0;
    end else begin
      if (b_done) begin
        b_valid_q <= 1'b0;
      end
      if (r_done) begin
        r_valid_q <= 1'b0;
      end
      if (write_start && !aw_map) begin
        b_valid_q <= 1'b1;
      end
      if (read_start && !ar_map) begin
        r_valid_q <= 1'b1;
      end
      if (map_done && map_we) begin
        b_valid_q <= 1'b1;
      end
      if (map_done && !map_we) begin
        r_valid_q <= 1'b1;
      end
      if (write_start) begin
        write_error <= ~aw_known & ~aw_map;
      end
      if (read_start) begin
        read_error <= ~ar_known & ~ar_map;
      end
    end
  end

  logic read_data_clk;

  dfts_clock_gate u_read_data_clock_gate (
    .clk         (axi_clk),
    .enable      (read_start | map_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_start) begin
      s_axi_rdata <= read_value;
    end
    if (map_done && !map_we) begin
      s_axi_rdata <= map_rdata;
    end
  end

endmodule
