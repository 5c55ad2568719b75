// ============================================================================
// lectoure_dfts.sv  DFT-spread precoder top level
// ============================================================================

module lectoure_dfts
  import dfts_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // modulation mapper
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_sos,
  input  logic         in_eos,
  input  logic         in_sof,

  // IFFT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sos,
  output logic         out_eos,

  // AXI4-Lite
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

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic core_rst;
  logic axi_rst;

  dfts_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  dfts_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // The chains are stitched after placement and take over these ports.
  assign scan_out = 8'h00;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // register file
  logic              enable;
  logic [6:0]        page_size  [0:1];
  logic [15:0]       page_gain0 [0:1];
  logic [15:0]       page_gain1 [0:1];
  logic [191:0]      taper;
  logic [3:0]        status;
  logic [4:0]        evt_req;
  logic [4:0]        evt_ack;
  logic              map_req;
  logic              map_we;
  logic [7:0]        map_addr;
  logic [31:0]       map_wdata;
  logic [3:0]        map_wstrb;
  logic              map_ack;
  logic [31:0]       map_rdata;

  // map RAM
  logic              map_ram_en;
  logic              map_ram_we;
  logic [3:0]        map_ram_wstrb;
  logic [7:0]        map_ram_addr;
  logic [31:0]       map_ram_wdata;
  logic [31:0]       map_ram_rdata;
  logic              m_rd_en;
  logic [7:0]        m_rd_addr;
  logic [31:0]       m_rd_data;

  // input unit
  logic              symbol_accept;
  logic              cur_page;
  logic              flip;
  logic              load_free;
  logic              load_done;
  desc_t             load_desc;
  logic [1:0]        in_wr_en;
  logic [1:0][1:0]   in_wr_bank;
  logic [1:0][8:0]   in_wr_word;
  logic [1:0][31:0]  in_wr_data;
  logic              ev_len_err;
  logic              ev_size_err;
  logic              ev_marker_err;

  // set control and engine
  logic              load_set;
  logic              run_set;
  logic              engine_enable;
  logic              engine_clk;
  logic              read_start;
  logic              phase_start;
  logic              write_start;
  logic [2:0]        pass_index;
  logic [2:0]        pass_lane_digit;
  logic [2:0]        pass_count;
  logic [11:0]       pass_radix;
  logic [8:0]        pass_span;
  logic [8:0]        pass_span_group;
  logic [8:0]        pass_span_lane;
  logic [31:0]       pass_step;

  logic              rd_addr_valid;
  logic [1:0]        rd_addr_bank;
  logic [35:0]       rd_addr_word;
  logic [1:0]        rd_addr_radix;
  logic [2:0]        rd_addr_cycle;
  logic              phase_valid;
  logic [63:0]       phase;
  logic              wr_addr_valid;
  logic [1:0]        wr_addr_bank;
  logic [35:0]       wr_addr_word;

  logic              lane_valid;
  logic [1:0]        lane_radix;
  logic [2:0]        lane_cycle;
  logic [127:0]      lane_data;
  logic              u_valid;
  logic [127:0]      u_data;
  logic [47:0]       twiddle_cos;
  logic [47:0]       twiddle_sin;
  logic [3:0]        twiddle_one;
  logic              product_valid;
  logic [127:0]      product_data;

  // mapper and output unit
  logic              drain_start;
  desc_t             drain_desc;
  logic              drain_done;
  logic              map_rd_en;
  logic [1:0]        map_rd_bank;
  logic [8:0]        map_rd_word;
  logic              map_rd_valid;
  logic [127:0]      map_rd_data;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic              beat_sos;
  logic              beat_eos;
  logic              credit;
  logic              ev_done;

  // banks, set A in 0 to 3 and set B in 4 to 7
  logic [7:0]        bank_rd_en;
  logic [7:0][8:0]   bank_rd_word;
  logic [7:0][31:0]  bank_rd_data;
  logic [7:0]        bank_wr_en;
  logic [7:0][8:0]   bank_wr_word;
  logic [7:0][31:0]  bank_wr_data;
  logic [7:0]        ram_rd_en;
  logic [7:0][8:0]   ram_rd_addr;
  logic [7:0][31:0]  ram_rd_data;
  logic [7:0]        ram_wr_en;
  logic [7:0][8:0]   ram_wr_addr;
  logic [7:0][31:0]  ram_wr_data;

  // ==========================================================================
  // Register file and map RAM
  // ==========================================================================

  dfts_regs u_regs (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .enable        (enable),
    .page_size     (page_size),
    .page_gain0    (page_gain0),
    .page_gain1    (page_gain1),
    .taper         (taper),
    .status        (status),
    .evt_req       (evt_req),
    .evt_ack       (evt_ack),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_wstrb     (map_wstrb),
    .map_ack       (map_ack),
    .map_rdata     (map_rdata)
  );

  // Port 0 of the map RAM is clocked by clk but reset with the AXI domain,
  // so a core reset never cuts a map access.
  dfts_map_port u_map_port (
    .clk       (clk),
    .rst       (axi_rst),
    .scan_en   (scan_en),
    .map_req   (map_req),
    .map_we    (map_we),
    .map_addr  (map_addr),
    .map_wdata (map_wdata),
    .map_wstrb (map_wstrb),
    .map_ack   (map_ack),
    .map_rdata (map_rdata),
    .m_rd_en   (m_rd_en),
    .m_rd_addr (m_rd_addr),
    .ram_en    (map_ram_en),
    .ram_we    (map_ram_we),
    .ram_wstrb (map_ram_wstrb),
    .ram_addr  (map_ram_addr),
    .ram_wdata (map_ram_wdata),
    .ram_rdata (map_ram_rdata)
  );

  dfts_sram_256x32 u_map_ram (
    .clk      (clk),
    .scan_en  (scan_en),
    .rw_rst   (axi_rst),
    .rw_en    (map_ram_en),
    .rw_we    (map_ram_we),
    .rw_wstrb (map_ram_wstrb),
    .rw_addr  (map_ram_addr),
    .rw_wdata (map_ram_wdata),
    .rw_rdata (map_ram_rdata),
    .rd_rst   (core_rst),
    .rd_en    (m_rd_en),
    .rd_addr  (m_rd_addr),
    .rd_data  (m_rd_data)
  );

  // ==========================================================================
  // Input unit
  // ==========================================================================

  dfts_input u_input (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sos        (in_sos),
    .in_eos        (in_eos),
    .in_sof        (in_sof),
    .enable        (enable),
    .page_size     (page_size),
    .page_gain0    (page_gain0),
    .page_gain1    (page_gain1),
    .taper         (taper),
    .cur_page      (cur_page),
    .flip          (flip),
    .load_free     (load_free),
    .load_done     (load_done),
    .load_desc     (load_desc),
    .wr_en         (in_wr_en),
    .wr_bank       (in_wr_bank),
    .wr_word       (in_wr_word),
    .wr_data       (in_wr_data),
    .ev_len_err    (ev_len_err),
    .ev_size_err   (ev_size_err),
    .ev_marker_err (ev_marker_err)
  );

  // ==========================================================================
  // Set control
  // ==========================================================================

  assign symbol_accept = in_valid & in_ready & in_sos;

  dfts_ctrl u_ctrl (
    .clk             (clk),
    .rst             (core_rst),
    .axi_rst         (axi_rst),
    .scan_en         (scan_en),
    .symbol_accept   (symbol_accept),
    .load_free       (load_free),
    .load_done       (load_done),
    .load_desc       (load_desc),
    .flip            (flip),
    .cur_page        (cur_page),
    .ev_len_err      (ev_len_err),
    .ev_size_err     (ev_size_err),
    .ev_marker_err   (ev_marker_err),
    .load_set        (load_set),
    .run_set         (run_set),
    .engine_enable   (engine_enable),
    .read_start      (read_start),
    .phase_start     (phase_start),
    .write_start     (write_start),
    .pass_index      (pass_index),
    .pass_lane_digit (pass_lane_digit),
    .pass_count      (pass_count),
    .pass_radix      (pass_radix),
    .pass_span       (pass_span),
    .pass_span_group (pass_span_group),
    .pass_span_lane  (pass_span_lane),
    .pass_step       (pass_step),
    .drain_start     (drain_start),
    .drain_desc      (drain_desc),
    .drain_done      (drain_done),
    .ev_done         (ev_done),
    .status          (status),
    .evt_req         (evt_req),
    .evt_ack         (evt_ack)
  );

  // ==========================================================================
  // Engine address generators
  // ==========================================================================

  dfts_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Three copies of the generator run the same pass: the read copy, the
  // phase copy D-4 cycles later and the write copy D cycles later.
  dfts_agu u_agu_read (
    .clk              (engine_clk),
    .rst              (core_rst),
    .start            (read_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (rd_addr_valid),
    .addr_bank        (rd_addr_bank),
    .addr_word        (rd_addr_word),
    .addr_radix       (rd_addr_radix),
    .addr_cycle       (rd_addr_cycle),
    .phase_valid      (),
    .phase            ()
  );

  dfts_agu u_agu_phase (
    .clk              (engine_clk),
    .rst              (core_rst),
    .start            (phase_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (),
    .addr_bank        (),
    .addr_word        (),
    .addr_radix       (),
    .addr_cycle       (),
    .phase_valid      (phase_valid),
    .phase            (phase)
  );

  dfts_agu u_agu_write (
    .clk              (engine_clk),
    .rst              (core_rst),
    .start            (write_start),
    .start_pass       (pass_index),
    .start_lane_digit (pass_lane_digit),
    .start_passes     (pass_count),
    .start_radix      (pass_radix),
    .start_span_pass  (pass_span),
    .start_span_group (pass_span_group),
    .start_span_lane  (pass_span_lane),
    .start_step       (pass_step),
    .addr_valid       (wr_addr_valid),
    .addr_bank        (wr_addr_bank),
    .addr_word        (wr_addr_word),
    .addr_radix       (),
    .addr_cycle       (),
    .phase_valid      (),
    .phase            ()
  );

  // ==========================================================================
  // Crossbars and banks
  // ==========================================================================

  dfts_xbar u_xbar (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .load_set          (load_set),
    .run_set           (run_set),
    .eng_rd_valid      (rd_addr_valid),
    .eng_rd_bank       (rd_addr_bank),
    .eng_rd_word       (rd_addr_word),
    .eng_rd_radix      (rd_addr_radix),
    .eng_rd_cycle      (rd_addr_cycle),
    .lane_valid        (lane_valid),
    .lane_radix        (lane_radix),
    .lane_cycle        (lane_cycle),
    .lane_data         (lane_data),
    .eng_wr_valid      (wr_addr_valid),
    .eng_wr_bank       (wr_addr_bank),
    .eng_wr_word       (wr_addr_word),
    .eng_wr_data_valid (product_valid),
    .eng_wr_data       (product_data),
    .in_wr_en          (in_wr_en),
    .in_wr_bank        (in_wr_bank),
    .in_wr_word        (in_wr_word),
    .in_wr_data        (in_wr_data),
    .map_rd_en         (map_rd_en),
    .map_rd_bank       (map_rd_bank),
    .map_rd_word       (map_rd_word),
    .map_rd_valid      (map_rd_valid),
    .map_rd_data       (map_rd_data),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_word      (bank_rd_word),
    .bank_rd_data      (bank_rd_data),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_word      (bank_wr_word),
    .bank_wr_data      (bank_wr_data)
  );

  dfts_bank_port u_port_a0 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[0]),
    .rd_word     (bank_rd_word[0]),
    .rd_data     (bank_rd_data[0]),
    .wr_en       (bank_wr_en[0]),
    .wr_word     (bank_wr_word[0]),
    .wr_data     (bank_wr_data[0]),
    .ram_rd_en   (ram_rd_en[0]),
    .ram_rd_addr (ram_rd_addr[0]),
    .ram_rd_data (ram_rd_data[0]),
    .ram_wr_en   (ram_wr_en[0]),
    .ram_wr_addr (ram_wr_addr[0]),
    .ram_wr_data (ram_wr_data[0])
  );

  dfts_sram_512x32 u_bank_a0 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .rd_en   (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0])
  );

  dfts_bank_port u_port_a1 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[1]),
    .rd_word     (bank_rd_word[1]),
    .rd_data     (bank_rd_data[1]),
    .wr_en       (bank_wr_en[1]),
    .wr_word     (bank_wr_word[1]),
    .wr_data     (bank_wr_data[1]),
    .ram_rd_en   (ram_rd_en[1]),
    .ram_rd_addr (ram_rd_addr[1]),
    .ram_rd_data (ram_rd_data[1]),
    .ram_wr_en   (ram_wr_en[1]),
    .ram_wr_addr (ram_wr_addr[1]),
    .ram_wr_data (ram_wr_data[1])
  );

  dfts_sram_512x32 u_bank_a1 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .rd_en   (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1])
  );

  dfts_bank_port u_port_a2 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[2]),
    .rd_word     (bank_rd_word[2]),
    .rd_data     (bank_rd_data[2]),
    .wr_en       (bank_wr_en[2]),
    .wr_word     (bank_wr_word[2]),
    .wr_data     (bank_wr_data[2]),
    .ram_rd_en   (ram_rd_en[2]),
    .ram_rd_addr (ram_rd_addr[2]),
    .ram_rd_data (ram_rd_data[2]),
    .ram_wr_en   (ram_wr_en[2]),
    .ram_wr_addr (ram_wr_addr[2]),
    .ram_wr_data (ram_wr_data[2])
  );

  dfts_sram_512x32 u_bank_a2 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[2]),
    .wr_addr (ram_wr_addr[2]),
    .wr_data (ram_wr_data[2]),
    .rd_en   (ram_rd_en[2]),
    .rd_addr (ram_rd_addr[2]),
    .rd_data (ram_rd_data[2])
  );

  dfts_bank_port u_port_a3 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[3]),
    .rd_word     (bank_rd_word[3]),
    .rd_data     (bank_rd_data[3]),
    .wr_en       (bank_wr_en[3]),
    .wr_word     (bank_wr_word[3]),
    .wr_data     (bank_wr_data[3]),
    .ram_rd_en   (ram_rd_en[3]),
    .ram_rd_addr (ram_rd_addr[3]),
    .ram_rd_data (ram_rd_data[3]),
    .ram_wr_en   (ram_wr_en[3]),
    .ram_wr_addr (ram_wr_addr[3]),
    .ram_wr_data (ram_wr_data[3])
  );

  dfts_sram_512x32 u_bank_a3 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[3]),
    .wr_addr (ram_wr_addr[3]),
    .wr_data (ram_wr_data[3]),
    .rd_en   (ram_rd_en[3]),
    .rd_addr (ram_rd_addr[3]),
    .rd_data (ram_rd_data[3])
  );

  dfts_bank_port u_port_b0 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[4]),
    .rd_word     (bank_rd_word[4]),
    .rd_data     (bank_rd_data[4]),
    .wr_en       (bank_wr_en[4]),
    .wr_word     (bank_wr_word[4]),
    .wr_data     (bank_wr_data[4]),
    .ram_rd_en   (ram_rd_en[4]),
    .ram_rd_addr (ram_rd_addr[4]),
    .ram_rd_data (ram_rd_data[4]),
    .ram_wr_en   (ram_wr_en[4]),
    .ram_wr_addr (ram_wr_addr[4]),
    .ram_wr_data (ram_wr_data[4])
  );

  dfts_sram_512x32 u_bank_b0 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[4]),
    .wr_addr (ram_wr_addr[4]),
    .wr_data (ram_wr_data[4]),
    .rd_en   (ram_rd_en[4]),
    .rd_addr (ram_rd_addr[4]),
    .rd_data (ram_rd_data[4])
  );

  dfts_bank_port u_port_b1 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[5]),
    .rd_word     (bank_rd_word[5]),
    .rd_data     (bank_rd_data[5]),
    .wr_en       (bank_wr_en[5]),
    .wr_word     (bank_wr_word[5]),
    .wr_data     (bank_wr_data[5]),
    .ram_rd_en   (ram_rd_en[5]),
    .ram_rd_addr (ram_rd_addr[5]),
    .ram_rd_data (ram_rd_data[5]),
    .ram_wr_en   (ram_wr_en[5]),
    .ram_wr_addr (ram_wr_addr[5]),
    .ram_wr_data (ram_wr_data[5])
  );

  dfts_sram_512x32 u_bank_b1 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[5]),
    .wr_addr (ram_wr_addr[5]),
    .wr_data (ram_wr_data[5]),
    .rd_en   (ram_rd_en[5]),
    .rd_addr (ram_rd_addr[5]),
    .rd_data (ram_rd_data[5])
  );

  dfts_bank_port u_port_b2 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[6]),
    .rd_word     (bank_rd_word[6]),
    .rd_data     (bank_rd_data[6]),
    .wr_en       (bank_wr_en[6]),
    .wr_word     (bank_wr_word[6]),
    .wr_data     (bank_wr_data[6]),
    .ram_rd_en   (ram_rd_en[6]),
    .ram_rd_addr (ram_rd_addr[6]),
    .ram_rd_data (ram_rd_data[6]),
    .ram_wr_en   (ram_wr_en[6]),
    .ram_wr_addr (ram_wr_addr[6]),
    .ram_wr_data (ram_wr_data[6])
  );

  dfts_sram_512x32 u_bank_b2 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[6]),
    .wr_addr (ram_wr_addr[6]),
    .wr_data (ram_wr_data[6]),
    .rd_en   (ram_rd_en[6]),
    .rd_addr (ram_rd_addr[6]),
    .rd_data (ram_rd_data[6])
  );

  dfts_bank_port u_port_b3 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_en       (bank_rd_en[7]),
    .rd_word     (bank_rd_word[7]),
    .rd_data     (bank_rd_data[7]),
    .wr_en       (bank_wr_en[7]),
    .wr_word     (bank_wr_word[7]),
    .wr_data     (bank_wr_data[7]),
    .ram_rd_en   (ram_rd_en[7]),
    .ram_rd_addr (ram_rd_addr[7]),
    .ram_rd_data (ram_rd_data[7]),
    .ram_wr_en   (ram_wr_en[7]),
    .ram_wr_addr (ram_wr_addr[7]),
    .ram_wr_data (ram_wr_data[7])
  );

  dfts_sram_512x32 u_bank_b3 (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[7]),
    .wr_addr (ram_wr_addr[7]),
    .wr_data (ram_wr_data[7]),
    .rd_en   (ram_rd_en[7]),
    .rd_addr (ram_rd_addr[7]),
    .rd_data (ram_rd_data[7])
  );

  // ==========================================================================
  // Engine datapath
  // ==========================================================================

  dfts_butterfly u_butterfly (
    .clk       (engine_clk),
    .rst       (core_rst),
    .in_valid  (lane_valid),
    .in_radix  (lane_radix),
    .in_cycle  (lane_cycle),
    .in_data   (lane_data),
    .out_valid (u_valid),
    .out_data  (u_data)
  );

  dfts_twiddle u_twiddle (
    .clk      (engine_clk),
    .in_valid (phase_valid),
    .in_phase (phase),
    .out_cos  (twiddle_cos),
    .out_sin  (twiddle_sin),
    .out_one  (twiddle_one)
  );

  dfts_twiddle_mult u_twiddle_mult (
    .clk       (engine_clk),
    .rst       (core_rst),
    .in_valid  (u_valid),
    .in_data   (u_data),
    .in_cos    (twiddle_cos),
    .in_sin    (twiddle_sin),
    .in_one    (twiddle_one),
    .out_valid (product_valid),
    .out_data  (product_data)
  );

  // ==========================================================================
  // Mapper and output unit
  // ==========================================================================

  dfts_mapper u_mapper (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .drain_desc  (drain_desc),
    .drain_done  (drain_done),
    .m_rd_en     (m_rd_en),
    .m_rd_addr   (m_rd_addr),
    .m_rd_data   (m_rd_data),
    .rd_en       (map_rd_en),
    .rd_word     (map_rd_word),
    .rd_bank     (map_rd_bank),
    .rd_valid    (map_rd_valid),
    .rd_data     (map_rd_data),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_sos    (beat_sos),
    .beat_eos    (beat_eos),
    .credit      (credit)
  );

  dfts_output u_output (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sos   (beat_sos),
    .beat_eos   (beat_eos),
    .credit     (credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sos    (out_sos),
    .out_eos    (out_eos),
    .ev_done    (ev_done)
  );

endmodule
