// ============================================================================
// input_tb.sv  Input unit writes, descriptors and errors
// ============================================================================

module input_tb;
  import dfts_pkg::*;
  import dfts_tables_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int ANY_CYCLE  = -1;
  localparam int WAIT_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [63:0]       in_data  = '0;
  logic              in_sos   = 1'b0;
  logic              in_eos   = 1'b0;
  logic              in_sof   = 1'b0;
  logic              enable   = 1'b0;
  logic [6:0]        page_size  [0:1];
  logic [15:0]       page_gain0 [0:1];
  logic [15:0]       page_gain1 [0:1];
  logic [191:0]      taper;
  logic              cur_page = 1'b0;
  logic              flip;
  logic              load_free;
  logic              load_done;
  desc_t             load_desc;
  logic [1:0]        wr_en;
  logic [1:0][1:0]   wr_bank;
  logic [1:0][8:0]   wr_word;
  logic [1:0][31:0]  wr_data;
  logic              ev_len_err;
  logic              ev_size_err;
  logic              ev_marker_err;

  dfts_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .ev_len_err    (ev_len_err),
    .ev_size_err   (ev_size_err),
    .ev_marker_err (ev_marker_err)
  );

  // ==========================================================================
  // Set control model
  // ==========================================================================

  // The page toggles one edge after the flip pulse. After load_done the load
  // set stays taken for busy_cycles, and block_free holds it taken.
  int   busy_cycles = 0;
  int   busy_count  = 0;
  logic free_q      = 1'b1;
  logic block_free  = 1'b0;

  assign load_free = free_q & ~block_free;

  always @(posedge clk) begin
    if (flip) begin
      cur_page <= ~cur_page;
    end
    if (rst) begin
      free_q     <= 1'b1;
      busy_count <= 0;
    end else if (load_done) begin
      free_q     <= (busy_cycles == 0);
      busy_count <= busy_cycles;
    end else if (busy_count > 1) begin
      busy_count <= busy_count - 1;
    end else if (busy_count == 1) begin
      busy_count <= 0;
      free_q     <= 1'b1;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [1:0][1:0]  bank;
    logic [1:0][8:0]  word;
    logic [63:0]      data;
    longint           cycle;
  } write_t;

  int       errors  = 0;
  int       checks  = 0;
  longint   cycle   = 0;
  write_t   expect_writes [$];
  desc_t    expect_loads  [$];
  int       count_len     = 0;
  int       count_size    = 0;
  int       count_marker  = 0;
  int       count_flip    = 0;
  int       expect_len    = 0;
  int       expect_size   = 0;
  int       expect_marker = 0;
  int       expect_flip   = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Stimulus changes one time unit after the edge. Verilator lets flops on a
  // gated clock see values that an initial block assigns at the edge itself.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (in_ready) begin
        fail("in_ready during reset");
      end
    end else begin
      if (wr_en[0] !== wr_en[1]) begin
        fail($sformatf("wr_en %b", wr_en));
      end
      if (wr_en[0]) begin
        checks++;
        if (expect_writes.size() == 0) begin
          fail("write without an expected write");
        end else begin
          if (wr_bank !== expect_writes[0].bank || wr_word !== expect_writes[0].word
              || wr_data !== expect_writes[0].data) begin
            fail($sformatf("write banks %0d %0d words %0d %0d data %h, expected %0d %0d, %0d %0d, %h",
                           wr_bank[0], wr_bank[1], wr_word[0], wr_word[1], wr_data,
                           expect_writes[0].bank[0], expect_writes[0].bank[1],
                           expect_writes[0].word[0], expect_writes[0].word[1],
                           expect_writes[0].data));
          end
          if (expect_writes[0].cycle != ANY_CYCLE && expect_writes[0].cycle != cycle) begin
            fail($sformatf("write %0d edges after its transfer", cycle - expect_writes[0].cycle + 1));
          end
          void'(expect_writes.pop_front());
        end
      end
      if (load_done) begin
        checks++;
        if (expect_loads.size() == 0) begin
          fail("load_done without an expected symbol");
        end else begin
          if (load_desc.zero !== expect_loads[0].zero || load_desc.page !== expect_loads[0].page) begin
            fail($sformatf("load_done zero %b page %b, expected %b %b", load_desc.zero, load_desc.page,
                           expect_loads[0].zero, expect_loads[0].page));
          end else if (!expect_loads[0].zero && load_desc !== expect_loads[0]) begin
            fail($sformatf("descriptor of N_RB %0d differs", expect_loads[0].n_rb));
          end
          void'(expect_loads.pop_front());
        end
      end
      count_len    += int'(ev_len_err);
      count_size   += int'(ev_size_err);
      count_marker += int'(ev_marker_err);
      count_flip   += int'(flip);
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  string       vectors;
  logic [31:0] table_rows [0:599];
  int          table_rb = 0;
  int          gap_permille = 0;
  logic        page = 1'b0;

  // page of the next symbol, which toggles with in_sof
  function automatic logic next_page(input bit sof);
    return page ^ sof;
  endfunction

  function automatic logic [63:0] random_pair();
    return {$urandom(), $urandom()};
  endfunction

  // Offers one pair and returns the cycle before the edge that transfers it.
  task automatic send(input logic [63:0] data, input bit sos, input bit eos, input bit sof,
                      output longint transfer_cycle);
    while ($urandom_range(999) < gap_permille) begin
      in_valid = 1'b0;
      step();
    end
    in_valid = 1'b1;
    in_data  = data;
    in_sos   = sos;
    in_eos   = eos;
    in_sof   = sof;
    while (!in_ready) begin
      step();
    end
    transfer_cycle = cycle;
    step();
    in_valid = 1'b0;
  endtask

  task automatic send_only(input logic [63:0] data, input bit sos, input bit eos, input bit sof);
    longint transfer_cycle;
    send(data, sos, eos, sof, transfer_cycle);
  endtask

  task automatic load_table(input int n_rb);
    if (table_rb != n_rb) begin
      $readmemh($sformatf("%s/input_%03d.hex", vectors, n_rb), table_rows);
      table_rb = n_rb;
    end
  endtask

  task automatic expect_write(input int n_rb, input int pair, input logic [63:0] data);
    write_t entry;
    load_table(n_rb);
    entry.bank[0] = 2'(table_rows[pair][31:28]);
    entry.word[0] = 9'(table_rows[pair][27:16]);
    entry.bank[1] = 2'(table_rows[pair][15:12]);
    entry.word[1] = 9'(table_rows[pair][11:0]);
    entry.data    = data;
    entry.cycle   = ANY_CYCLE;
    expect_writes.push_back(entry);
  endtask

  function automatic desc_t page_desc(input logic which);
    desc_t desc;
    desc.zero  = ~plan_lookup(page_size[which]).valid;
    desc.page  = which;
    desc.n_rb  = page_size[which];
    desc.gain0 = page_gain0[which];
    desc.gain1 = page_gain1[which];
    desc.taper = taper;
    desc.plan  = plan_lookup(page_size[which]);
    return desc;
  endfunction

  function automatic desc_t zero_desc(input logic which);
    desc_t desc;
    desc      = '0;
    desc.zero = 1'b1;
    desc.page = which;
    return desc;
  endfunction

  // Sends pairs 0 to pairs-1 of a symbol of the page's size. The last one
  // carries in_eos when eos_last is set, and pair marker_pair carries in_sof
  // alone. held marks a first pair that waits in the unit.
  task automatic send_symbol(input bit sof, input int pairs, input bit eos_last,
                             input int marker_pair = -1, input bit held = 1'b0);
    int          n_rb;
    logic [63:0] data;
    longint      transfer_cycle;
    page = next_page(sof);
    n_rb = int'(page_size[page]);
    expect_flip += int'(sof);
    for (int pair = 0; pair < pairs; pair++) begin
      data = random_pair();
      expect_write(n_rb, pair, data);
      if (pair == marker_pair) begin
        expect_marker++;
      end
      send(data, pair == 0, eos_last && pair == pairs - 1, (pair == 0) ? sof : (pair == marker_pair), transfer_cycle);
      if (!(held && pair == 0)) begin
        expect_writes[expect_writes.size() - 1].cycle = transfer_cycle + 1;
      end
    end
  endtask

  task automatic normal_symbol(input bit sof, input int marker_pair = -1, input bit held = 1'b0);
    expect_loads.push_back(page_desc(next_page(sof)));
    send_symbol(sof, 6 * int'(page_size[next_page(sof)]), 1'b1, marker_pair, held);
  endtask

  task automatic check_events(input string name);
    repeat (4) step();
    checks++;
    if (count_len != expect_len || count_size != expect_size || count_marker != expect_marker
        || count_flip != expect_flip) begin
      fail($sformatf("%s: events len %0d size %0d marker %0d flip %0d, expected %0d %0d %0d %0d", name,
                     count_len, count_size, count_marker, count_flip,
                     expect_len, expect_size, expect_marker, expect_flip));
    end
    if (cur_page !== page) begin
      fail($sformatf("%s: page %b, expected %b", name, cur_page, page));
    end
    if (expect_writes.size() != 0 || expect_loads.size() != 0) begin
      fail($sformatf("%s: %0d writes and %0d symbols missing", name, expect_writes.size(),
                     expect_loads.size()));
    end
    $display("%s: done", name);
  endtask

  task automatic check_ready_low(input string name, input int length);
    repeat (length) begin
      step();
      checks++;
      if (in_ready) begin
        fail($sformatf("%s: in_ready high", name));
      end
    end
  endtask

  // ==========================================================================
  // Enable boundary
  // ==========================================================================

  task automatic offer(input logic [63:0] data, input bit sos, input bit eos);
    in_valid = 1'b1;
    in_data  = data;
    in_sos   = sos;
    in_eos   = eos;
    in_sof   = 1'b0;
  endtask

  // Waits at most WAIT_LIMIT cycles for the offered pair, and expects its
  // write one edge after the transfer.
  task automatic take(input string name, input int n_rb, input int pair, output bit taken);
    int wait_cycles = 0;
    while (!in_ready && wait_cycles < WAIT_LIMIT) begin
      step();
      wait_cycles++;
    end
    taken = in_ready;
    if (!taken) begin
      fail($sformatf("%s: pair %0d not taken within %0d cycles", name, pair, WAIT_LIMIT));
      return;
    end
    expect_write(n_rb, pair, in_data);
    expect_writes[expect_writes.size() - 1].cycle = cycle + 1;
    step();
    in_valid = 1'b0;
  endtask

  task automatic send_rest(input string name, input int n_rb, output bit taken);
    int pairs = 6 * n_rb;
    for (int pair = 1; pair < pairs; pair++) begin
      while ($urandom_range(999) < gap_permille) begin
        in_valid = 1'b0;
        step();
      end
      offer(random_pair(), 1'b0, pair == pairs - 1);
      take(name, n_rb, pair, taken);
      if (!taken) begin
        return;
      end
    end
  endtask

  // A time-out leaves the unit inside a symbol, so the unit is reset and the
  // expected writes, symbols and events are dropped.
  task automatic recover();
    in_valid   = 1'b0;
    enable     = 1'b1;
    block_free = 1'b0;
    rst        = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    expect_writes.delete();
    expect_loads.delete();
    expect_len    = count_len;
    expect_size   = count_size;
    expect_marker = count_marker;
  endtask

  // ENABLE falls at edge F while the unit is idle. A first pair at F+1 was
  // let in by the in_ready loaded before the fall, so its symbol loads whole
  // with ENABLE clear. A first pair at F+2 or later waits for ENABLE. With
  // sets_busy the pair waits for a load set, which is freed at F-1.
  task automatic enable_fall(input string name, input int n_rb, input bit sets_busy, input int offset);
    logic [63:0] data;
    bit          taken;
    int          wait_cycles = 0;

    // idle and enabled
    page_size[page] = 7'(n_rb);
    enable          = 1'b1;
    block_free      = sets_busy;
    data            = random_pair();
    step();
    while (in_ready == sets_busy && wait_cycles < WAIT_LIMIT) begin
      step();
      wait_cycles++;
    end
    checks++;
    if (in_ready == sets_busy || load_free == sets_busy) begin
      fail($sformatf("%s: in_ready %b load_free %b before the fall", name, in_ready, load_free));
      recover();
      return;
    end

    // first pair waits for a load set, freed at F-1
    if (sets_busy) begin
      offer(data, 1'b1, 1'b0);
      check_ready_low(name, 10);
      block_free = 1'b0;
      checks++;
      if (in_ready) begin
        fail($sformatf("%s: in_ready high before the set was free", name));
      end
      step();
    end

    // ENABLE falls at F, in_ready is still high up to F+1
    enable = 1'b0;
    if (offset == 1) begin
      offer(data, 1'b1, 1'b0);
      checks++;
      if (!(in_valid && in_ready)) begin
        fail($sformatf("%s: first pair not transferred at F+1", name));
      end
      expect_loads.push_back(page_desc(page));
      take(name, n_rb, 0, taken);
      if (taken) begin
        send_rest(name, n_rb, taken);
      end
      if (!taken) begin
        recover();
        return;
      end
      data = random_pair();
    end else begin
      checks++;
      if (!in_ready) begin
        fail($sformatf("%s: in_ready low in the cycle after ENABLE fell", name));
      end
      repeat (offset - 1) step();
    end

    // next first pair waits while ENABLE is clear
    offer(data, 1'b1, 1'b0);
    checks++;
    if (in_ready) begin
      fail($sformatf("%s: first pair taken with ENABLE clear", name));
    end
    check_ready_low(name, 20);
    enable = 1'b1;
    expect_loads.push_back(page_desc(page));
    take(name, n_rb, 0, taken);
    if (taken) begin
      send_rest(name, n_rb, taken);
    end
    if (!taken) begin
      recover();
      return;
    end
    check_events(name);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    int sizes [$];

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    for (int n_rb = 1; n_rb <= 100; n_rb++) begin
      if (plan_lookup(7'(n_rb)).valid) begin
        sizes.push_back(n_rb);
      end
    end
    if (sizes.size() != 34) begin
      $fatal(1, "%0d allowed sizes in the plan table", sizes.size());
    end

    page_size[0]  = 7'd100;
    page_size[1]  = 7'd100;
    page_gain0[0] = 16'h1234;
    page_gain1[0] = 16'h0456;
    page_gain0[1] = 16'h0789;
    page_gain1[1] = 16'h0abc;
    for (int i = 0; i < 12; i++) begin
      taper[16*i +: 16] = 16'($urandom());
    end
    repeat (4) step();
    rst    = 1'b0;
    enable = 1'b1;

    // every size, with gaps and set swaps of several lengths
    foreach (sizes[i]) begin
      page_size[page] = 7'(sizes[i]);
      busy_cycles  = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 5 : 40;
      gap_permille = (i % 2 == 0) ? 0 : 300;
      normal_symbol(1'b0);
    end
    check_events("sizes");
    gap_permille = 100;
    busy_cycles  = 3;

    // in_eos before pair M/2
    page_size[page] = 7'd2;
    expect_loads.push_back(zero_desc(page));
    send_symbol(1'b0, 5, 1'b1);
    expect_len++;
    normal_symbol(1'b0);
    check_events("early in_eos");

    // no in_eos on pair M/2: later pairs are dropped up to the next in_sos
    page_size[page] = 7'd1;
    expect_loads.push_back(zero_desc(page));
    send_symbol(1'b0, 6, 1'b0);
    expect_len++;
    send_only(random_pair(), 1'b0, 1'b0, 1'b0);
    send_only(random_pair(), 1'b0, 1'b1, 1'b0);
    send_only(random_pair(), 1'b0, 1'b0, 1'b1);
    expect_marker++;
    normal_symbol(1'b0, -1, 1'b1);
    check_events("missing in_eos");

    // in_sos inside a symbol, with a flip: the new pair waits for the set
    page_size[0] = 7'd4;
    page_size[1] = 7'd6;
    busy_cycles  = 30;
    expect_loads.push_back(zero_desc(page));
    send_symbol(1'b0, 3, 1'b0);
    expect_len++;
    expect_loads.push_back(page_desc(next_page(1'b1)));
    fork
      send_symbol(1'b1, 36, 1'b1, -1, 1'b1);
      begin
        step();
        while (!load_done) begin
          step();
        end
        check_ready_low("held pair", 20);
      end
    join
    check_events("in_sos inside a symbol");

    // disallowed size: nothing stored, discarded up to in_eos
    page_size[page] = 7'd7;
    expect_loads.push_back(zero_desc(page));
    expect_size++;
    for (int pair = 0; pair < 4; pair++) begin
      send_only(random_pair(), pair == 0, pair == 3, 1'b0);
    end
    send_only(random_pair(), 1'b0, 1'b0, 1'b0);
    expect_marker++;
    check_events("disallowed size");

    // disallowed size ended by the next in_sos
    busy_cycles = 0;
    expect_loads.push_back(zero_desc(page));
    expect_size++;
    send_only(random_pair(), 1'b1, 1'b0, 1'b0);
    page_size[page] = 7'd3;
    send_only(random_pair(), 1'b0, 1'b0, 1'b0);
    normal_symbol(1'b0);
    check_events("disallowed size, next in_sos");

    // pairs without in_sos while idle
    for (int pair = 0; pair < 3; pair++) begin
      send_only(random_pair(), 1'b0, pair == 2, 1'b0);
      expect_marker++;
    end
    check_events("pairs while idle");

    // in_sof without in_sos inside a symbol
    page_size[page] = 7'd5;
    normal_symbol(1'b0, 7);
    check_events("in_sof alone");

    // page flip: size, gains and page of the new page
    page_size[0] = 7'd8;
    page_size[1] = 7'd9;
    normal_symbol(1'b1);
    normal_symbol(1'b0);
    normal_symbol(1'b1);
    check_events("page flip");

    // two flips on back-to-back pairs: the second sees the first one pending
    gap_permille = 0;
    busy_cycles  = 0;
    expect_loads.push_back(zero_desc(next_page(1'b1)));
    send_symbol(1'b1, 1, 1'b0);
    expect_len++;
    normal_symbol(1'b1, -1, 1'b1);
    check_events("back-to-back flips");
    gap_permille = 100;

    // enable low while idle
    enable = 1'b0;
    check_ready_low("enable low", 10);
    enable = 1'b1;

    // ENABLE falls just before a first pair from idle
    enable_fall("enable fell, pair at F+1, N_RB 100", 100, 1'b0, 1);
    enable_fall("enable fell, pair at F+1, N_RB 1", 1, 1'b0, 1);

    // the same with the pair waiting for a set freed at F-1
    enable_fall("enable fell, set freed at F-1, N_RB 1", 1, 1'b1, 1);
    enable_fall("enable fell, set freed at F-1, N_RB 100", 100, 1'b1, 1);

    // a first pair after the fall waits for ENABLE
    enable_fall("enable fell, pair at F+2, N_RB 1", 1, 1'b0, 2);
    enable_fall("enable fell, pair at F+5, N_RB 100", 100, 1'b0, 5);

    // no free load set
    block_free = 1'b1;
    check_ready_low("no load set", 10);
    block_free = 1'b0;
    normal_symbol(1'b0);
    check_events("load set");

    // core reset in mid-symbol, the source goes on
    page_size[page] = 7'd100;
    busy_cycles = 0;
    send_symbol(1'b0, 100, 1'b0);
    rst = 1'b1;
    in_valid = 1'b1;
    repeat (4) step();
    expect_writes.delete();
    expect_loads.delete();
    rst = 1'b0;
    in_valid = 1'b0;
    for (int pair = 0; pair < 10; pair++) begin
      send_only(random_pair(), 1'b0, 1'b0, 1'b0);
      expect_marker++;
    end
    normal_symbol(1'b0);
    check_events("core reset");

    // a first pair offered in the first cycle after the reset
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    gap_permille = 0;
    page_size[page] = 7'd12;
    normal_symbol(1'b0);
    check_events("first cycle after reset");

    if (errors != 0) begin
      $fatal(1, "input_tb: %0d errors in %0d checks", errors, checks);
    end
    $display("input_tb: %0d checks passed", checks);
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "input_tb: time-out");
  end

endmodule
