// ============================================================================
// dfts_ctrl.sv  Set roles, pass schedule, page flips and events
// ============================================================================

module dfts_ctrl
  import dfts_pkg::*;
  import dfts_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         axi_rst,
  input  logic         scan_en,

  // input unit
  input  logic         symbol_accept,
  output logic         load_free,
  input  logic         load_done,
  input  desc_t        load_desc,
  input  logic         flip,
  output logic         cur_page,
  input  logic         ev_len_err,
  input  logic         ev_size_err,
  input  logic         ev_marker_err,

  // crossbar set select
  output logic         load_set,
  output logic         run_set,

  // engine
  output logic         engine_enable,
  output logic         read_start,
  output logic         phase_start,
  output logic         write_start,
  output logic [2:0]   pass_index,
  output logic [2:0]   pass_lane_digit,
  output logic [2:0]   pass_count,
  output logic [11:0]  pass_radix,
  output logic [8:0]   pass_span,
  output logic [8:0]   pass_span_group,
  output logic [8:0]   pass_span_lane,
  output logic [31:0]  pass_step,

  // mapper and output unit
  output logic         drain_start,
  output desc_t        drain_desc,
  input  logic         drain_done,
  input  logic         ev_done,

  // registers
  output logic [3:0]   status,
  output logic [4:0]   evt_req,
  input  logic [4:0]   evt_ack
);

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_COMPUTE,
    RUN_DRAIN_WAIT,
    RUN_DRAIN
  } run_state_t;

  localparam int DIGITS      = 8;
  localparam int DRAIN_LEAD  = 3;
  localparam int ENGINE_TAIL = DRAIN_LEAD + 4;

  // ==========================================================================
  // Set roles
  // ==========================================================================

  desc_t       set_desc [0:SETS-1];
  logic [8:0]  swap_quarter;
  logic [31:0] swap_inv_points;
  logic        swap_zero;
  desc_t       run_desc;
  run_state_t  run_state;
  logic        loaded;
  logic        swap;
  logic        mapper_free;
  logic [1:0]  drains_open;

  assign swap_quarter    = load_done ? load_desc.plan.quarter : set_desc[load_set].plan.quarter;
  assign swap_inv_points = load_done ? load_desc.plan.inv_points : set_desc[load_set].plan.inv_points;
  assign swap_zero       = load_done ? load_desc.zero : set_desc[load_set].zero;
  assign run_desc        = set_desc[run_set];
  assign swap            = (loaded || load_done) && (run_state == RUN_IDLE) && !rst;
  assign load_free       = !loaded && !load_done && !rst;

  logic desc_clk;

  // The load enables stay on the registers behind the descriptor and pass
  // gates, so a gate that opens too often changes no state.
  dfts_clock_gate u_desc_clock_gate (
    .clk         (clk),
    .enable      (load_done),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (load_done) begin
      set_desc[load_set] <= load_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_set <= 1'b0;
      run_set  <= 1'b1;
      loaded   <= 1'b0;
    end else if (swap) begin
      load_set <= run_set;
      run_set  <= load_set;
      loaded   <= 1'b0;
    end else if (load_done) begin
      loaded   <= 1'b1;
    end
  end

  // A new symbol is handed to the mapper only once the previous one has left
  // the output unit, because the mapper serves one symbol at a time.
  assign mapper_free = (drains_open == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drains_open <= 2'd0;
    end else begin
      drains_open <= drains_open + 2'(drain_start) - 2'(ev_done);
    end
  end

  assign drain_desc = run_desc;

  // ==========================================================================
  // Transform spans
  // ==========================================================================

  // The digit weights L_p of the running symbol settle from the last digit
  // up, one a cycle after the swap. Pass 1 reads without them, and pass 2
  // starts at least eleven cycles after the swap. Six digits at most are
  // padded to eight so that any pass index selects one.
  logic [8:0]  span [0:DIGITS-1];
  logic [1:0]  digit_radix [0:DIGITS-1];
  logic [15:0] plan_radix;
  logic [2:0]  last_radix_4;
  logic [2:0]  last_pass;

  assign plan_radix = {4'd0, run_desc.plan.radix};

  assign last_pass = run_desc.plan.passes - 3'd1;

  always_comb begin
    last_radix_4 = 3'd0;
    for (int i = 0; i < DIGITS; i++) begin
      digit_radix[i] = plan_radix[2*i +: 2];
      if (3'(i) <= last_pass && digit_radix[i] == RADIX_4) begin
        last_radix_4 = 3'(i);
      end
    end
  end

  // The chain runs while a symbol is in progress, which lasts more than the
  // six edges that it needs to settle after each swap, so every pass from
  // the second on reads settled spans. At the swap itself the chain holds
  // the spans of an earlier descriptor, gated or not, and pass 1 does not
  // read them.
  logic span_clk;

  dfts_clock_gate u_span_clock_gate (
    .clk         (clk),
    .enable      (run_state != RUN_IDLE),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    for (int i = 0; i < DIGITS; i++) begin
      if (3'(i) == last_pass) begin
        span[i] <= 9'd1;
      end else if (i < DIGITS - 1 && 3'(i) < last_pass) begin
        case (digit_radix[i+1])
          RADIX_4 : span[i] <= span[i+1] << 2;
          RADIX_2 : span[i] <= span[i+1] << 1;
          RADIX_3 : span[i] <= span[i+1] + (span[i+1] << 1);
          default : span[i] <= span[i+1] + (span[i+1] << 2);
        endcase
      end else begin
        span[i] <= 9'd0;
      end
    end
  end

  // ==========================================================================
  // Pass schedule
  // ==========================================================================

  logic [8:0]  wait_count;
  logic [3:0]  pass_depth;
  logic [2:0]  next_pass;
  logic [1:0]  next_radix;
  logic [2:0]  next_lane_digit;
  logic [3:0]  next_depth;
  logic [8:0]  next_wait;
  logic [31:0] next_step;
  logic        pass_end;
  logic        next_overlap;
  logic        advance;
  logic        pass_load;
  logic        pass_clk;

  assign pass_end = (run_state == RUN_COMPUTE) && (wait_count == 9'd0);
  assign advance  = pass_end && (pass_index != last_pass);
  assign next_pass = swap ? 3'd0 : pass_index + 3'd1;
  assign pass_load = swap || advance;

  always_comb begin
    next_radix = swap ? RADIX_4 : plan_radix[2*next_pass +: 2];
    case (next_radix)
      RADIX_4 : next_depth = 4'd8;
      RADIX_2 : next_depth = 4'd9;
      RADIX_3 : next_depth = 4'd10;
      default : next_depth = 4'd12;
    endcase
    next_lane_digit = (next_radix == RADIX_4) ? next_pass : last_radix_4;
    case (plan_radix[2*pass_index +: 2])
      RADIX_4 : next_step = pass_step << 2;
      RADIX_2 : next_step = pass_step << 1;
      RADIX_3 : next_step = pass_step + (pass_step << 1);
      default : next_step = pass_step + (pass_step << 2);
    endcase
  end

  // Pass p+1 starts right after the last read of pass p when p is at least 2
  // and M at least 96. Otherwise, and always after the last pass, the depth
  // of the pass is waited out.
  //
  // The mapper makes its first bank read seven edges after drain_start (map
  // prefetch and setup), so drain_start leaves DRAIN_LEAD cycles before the
  // last write. Its first read then lands on the edge after that write.
  always_comb begin
    if (swap) begin
      next_overlap = 1'b0;
      next_wait    = swap_quarter + 9'(next_depth) - 9'd1;
    end else begin
      next_overlap = (next_pass != 3'd0)
                  && (next_pass != last_pass)
                  && (run_desc.plan.points >= 11'd96);
      next_wait    = run_desc.plan.quarter - 9'd1 + (next_overlap ? 9'd0 : 9'(next_depth));
      if (next_pass == last_pass) begin
        next_wait = next_wait - 9'(DRAIN_LEAD);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_index      <= 3'd0;
      pass_lane_digit <= 3'd0;
      pass_depth      <= 4'd8;
    end else if (pass_load) begin
      pass_index      <= next_pass;
      pass_lane_digit <= next_lane_digit;
      pass_depth      <= next_depth;
    end
  end

  dfts_clock_gate u_pass_clock_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (pass_load) begin
      pass_span       <= span[next_pass];
      pass_span_group <= (next_pass == 3'd0) ? 9'd0 : span[next_pass - 3'd1];
      pass_span_lane  <= span[next_lane_digit];
      pass_step       <= swap ? swap_inv_points : next_step;
    end
  end

  assign pass_count = run_desc.plan.passes;
  assign pass_radix = run_desc.plan.radix;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state   <= RUN_IDLE;
      read_start  <= 1'b0;
      drain_start <= 1'b0;
      wait_count  <= 9'd0;
    end else begin
      read_start  <= 1'b0;
      drain_start <= 1'b0;
      if (wait_count != 9'd0) begin
        wait_count <= wait_count - 9'd1;
      end

      case (run_state)
        RUN_IDLE : begin
          if (swap && swap_zero) begin
            run_state <= RUN_DRAIN_WAIT;
          end else if (swap) begin
            run_state  <= RUN_COMPUTE;
            read_start <= 1'b1;
            wait_count <= next_wait;
          end
        end
        RUN_COMPUTE : begin
          if (advance) begin
            read_start <= 1'b1;
            wait_count <= next_wait;
          end else if (pass_end && mapper_free) begin
            run_state   <= RUN_DRAIN;
            drain_start <= 1'b1;
          end else if (pass_end) begin
            run_state <= RUN_DRAIN_WAIT;
          end
        end
        RUN_DRAIN_WAIT : begin
          if (mapper_free) begin
            run_state   <= RUN_DRAIN;
            drain_start <= 1'b1;
          end
        end
        default : begin
          if (drain_done) begin
            run_state <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Phase and write generator starts
  // ==========================================================================

  // The phase generator runs D-4 cycles and the write generator D cycles
  // behind the read generator of the same pass.
  logic [15:0] start_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[14:0], read_start};
    end
  end

  assign phase_start = start_history[pass_depth - 4'd5];
  assign write_start = start_history[pass_depth - 4'd1];

  // ==========================================================================
  // Engine clock enable
  // ==========================================================================

  // The last write address and product leave the engine DRAIN_LEAD + 1
  // cycles after the schedule ends, and their valid flops must clear before
  // the gate closes, or the crossbar would keep writing.
  logic [2:0] engine_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_tail <= 3'd0;
    end else if (run_state == RUN_COMPUTE || (swap && !swap_zero)) begin
      engine_tail <= 3'(ENGINE_TAIL);
    end else if (engine_tail != 3'd0) begin
      engine_tail <= engine_tail - 3'd1;
    end
  end

  assign engine_enable = rst || (engine_tail != 3'd0);

  // ==========================================================================
  // Symbols in flight and page flips
  // ==========================================================================

  // Symbols finish in the order they were accepted, so a flip waits for the
  // symbols that were open before it. The flip pulse and the registered
  // accept of the pair that flips fall in the same cycle, and that symbol is
  // left out.
  logic       accepted;
  logic [2:0] open_symbols;
  logic [2:0] flip_wait;
  logic       flip_pending;
  logic       flip_raise;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted     <= 1'b0;
      open_symbols <= 3'd0;
    end else begin
      accepted     <= symbol_accept;
      open_symbols <= open_symbols + 3'(accepted) - 3'(ev_done);
    end
  end

  assign flip_raise = flip_pending && (flip_wait == 3'd0) && !flip && !rst;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      cur_page     <= 1'b0;
      flip_pending <= 1'b0;
    end else if (flip) begin
      cur_page     <= ~cur_page;
      flip_pending <= 1'b1;
    end else if (flip_raise) begin
      flip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rst || rst) begin
      flip_wait <= 3'd0;
    end else if (flip) begin
      flip_wait <= open_symbols - 3'(ev_done);
    end else if (ev_done && flip_wait != 3'd0) begin
      flip_wait <= flip_wait - 3'd1;
    end
  end

  assign status = {rst, open_symbols != 3'd0, flip_pending, cur_page};

  // ==========================================================================
  // Event requests
  // ==========================================================================

  // An event sets its pending flag. The request rises once request and
  // acknowledge are both low, and falls when both are high, so an event raised
  // during a handshake waits for the next one.
  logic [4:0] event_pulse;
  logic [4:0] event_pending;
  logic [4:0] event_raise;
  logic [4:0] event_reset;

  assign event_pulse[EVT_DONE]   = ev_done;
  assign event_pulse[EVT_LEN]    = ev_len_err;
  assign event_pulse[EVT_SIZE]   = ev_size_err;
  assign event_pulse[EVT_MARKER] = ev_marker_err;
  assign event_pulse[EVT_FLIP]   = flip_raise;

  assign event_reset = {axi_rst, {4{rst}}};
  assign event_raise = ~evt_req & ~evt_ack & (event_pending | event_pulse);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (event_reset[i]) begin
        event_pending[i] <= 1'b0;
        evt_req[i]       <= 1'b0;
      end else begin
        event_pending[i] <= (event_pending[i] || event_pulse[i]) && !event_raise[i];
        if (event_raise[i]) begin
          evt_req[i] <= 1'b1;
        end else if (evt_req[i] && evt_ack[i]) begin
          evt_req[i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A four-state or random start state means nothing until the reset has
  // acted, so the checks stay off while rst is high or unknown and until one
  // edge after the first reset. That edge is skipped too, because an attempt
  // there samples the state from before the reset cleared it.

`ifndef SYNTHESIS

  bit reset_seen = 1'b0;
  bit checks_on  = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  load_while_loaded : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    load_done |-> !loaded
  );

  drain_done_unexpected : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drain_done |-> run_state == RUN_DRAIN
  );

  flip_without_accept : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    flip |-> accepted
  );

  done_without_symbol : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    ev_done |-> open_symbols != 3'd0
  );

  done_without_drain : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    ev_done |-> drains_open != 2'd0
  );

  mapper_busy_at_drain : assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    drain_start |-> drains_open == 2'd0
  );

`endif

endmodule
