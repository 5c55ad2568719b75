Testbench of revisions A1 and B1 (CTRL.FLAT_SINGLE, Lectoure-DFTS DFT-spread
precoder, sections 6.3 and 14): the bit in the register shadow and the bench
model, the run flat_single, and the core reset release check of
tests/patches/reset_release_check.patch. No case file is added. The run takes
the pairs of the cases one_rb and size_100, compares the bench model with
their case files, and computes its expected beats with that model. Applied
with patch -p1 to copies of tb/, tests/ and design.json.

--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_core",
       "+test=reset_axi",
       "+test=reset_both +seed=5",
-      "+test=regs +seed=7"
+      "+test=regs +seed=7",
+      "+test=flat_single +seed=11"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/dfts_tb_model_pkg.sv
+++ b/tb/dfts_tb_model_pkg.sv
@@ -234,7 +234,9 @@
             carrier = 12 * block + i;
             sample = '0;
             if (bin_index < size) begin
-              if (entry[2] && entry[3])
+              if (entry[2] && entry[3] && settings.flat_single)
+                weight = 32768;
+              else if (entry[2] && entry[3])
                 weight = (longint'(settings.taper[i]) * longint'(settings.taper[11 - i]) + 16384) >>> 15;
               else if (entry[2])
                 weight = longint'(settings.taper[i]);
--- a/tb/dfts_tb_pkg.sv
+++ b/tb/dfts_tb_pkg.sv
@@ -35,6 +35,9 @@
   localparam logic [4:0] EVT_FLIP   = 5'b10000;
   localparam logic [4:0] EVT_ALL    = 5'b11111;
 
+  localparam logic [31:0] CTRL_ENABLE      = 32'h1;
+  localparam logic [31:0] CTRL_FLAT_SINGLE = 32'h2;
+
   localparam int STATUS_PAGE       = 0;
   localparam int STATUS_FLIP       = 1;
   localparam int STATUS_BUSY       = 2;
@@ -91,7 +94,7 @@
     if (word >= REG_TAPER && word <= 12'h06C)
       return 32'h0000_FFFF;
     case (word)
-      REG_CTRL:                       return 32'h0000_0001;
+      REG_CTRL:                       return 32'h0000_0003;
       REG_IRQ_ENABLE:                 return 32'h0000_001F;
       REG_PAGE0_SIZE, REG_PAGE1_SIZE: return 32'h0000_007F;
       REG_PAGE0_GAIN, REG_PAGE1_GAIN: return 32'hFFFF_FFFF;
@@ -155,24 +158,28 @@
   // ==========================================================================
 
   // The settings that one symbol is sent with: its page's size and gains,
-  // the taper at its first pair, and the map entries of its page.
+  // the taper at its first pair, the map entries of its page and
+  // CTRL.FLAT_SINGLE as its blocks see it.
   class dfts_config;
     int          n_rb;
     logic [31:0] gains;
     logic [15:0] taper [12];
     logic [31:0] map   [BLOCKS];
+    bit          flat_single;
 
     function new();
       n_rb  = BLOCKS;
       gains = 32'h0100_0100;
       foreach (taper[i]) taper[i] = 16'h8000;
       foreach (map[i]) map[i] = 32'h0;
+      flat_single = 1'b0;
     endfunction
 
     function dfts_config copy();
       dfts_config other = new();
       other.n_rb  = n_rb;
       other.gains = gains;
+      other.flat_single = flat_single;
       foreach (taper[i]) other.taper[i] = taper[i];
       foreach (map[i]) other.map[i] = map[i];
       return other;
--- a/tb/dfts_tb_sink.sv
+++ b/tb/dfts_tb_sink.sv
@@ -25,6 +25,9 @@
   longint first_beat [int];
   longint last_beat  [int];
 
+  // blocks of each symbol that matched the alternate beats alone
+  logic [BLOCKS-1:0] alternate_of [int];
+
   // ready pattern: stalls of 1 to stall_max cycles, started with
   // stall_percent in each cycle, and out_ready held low before beat
   // hold_at_beat until the edge release_at
@@ -108,9 +111,10 @@
   // ==========================================================================
 
   function automatic void compare(expected_symbol symbol);
-    int reported = 0;
-    bit primary;
-    bit other;
+    int                reported = 0;
+    bit                primary;
+    bit                other;
+    logic [BLOCKS-1:0] taken = '0;
     for (int block = 0; block < BLOCKS; block++) begin
       primary = 1'b1;
       other   = symbol.has_alternate;
@@ -120,8 +124,10 @@
         if (received[b] !== symbol.alternate[b])
           other = 1'b0;
       end
-      if (!primary && other)
+      if (!primary && other) begin
         alternate_blocks++;
+        taken[block] = 1'b1;
+      end
       if (!primary && !other) begin
         for (int b = 3 * block; b < 3 * block + 3; b++) begin
           if (received[b] !== symbol.beats[b] && reported < 4) begin
@@ -132,6 +138,7 @@
         end
       end
     end
+    alternate_of[symbol.tag] = taken;
   endfunction
 
   function automatic void finish_symbol();
--- a/tb/lectoure_dfts_tb.sv
+++ b/tb/lectoure_dfts_tb.sv
@@ -546,6 +546,22 @@
     #1;
     rst_n = 1'b1;
     sink.resume();
+    check_core_release();
+  endtask
+
+  // Both synchronizer stages pass the release of rst_n, so the input unit
+  // is still in reset at the first two clk edges after the pin rises.
+  task automatic check_core_release();
+    fork
+      begin
+        repeat (2) begin
+          @(negedge clk);
+          if (in_ready !== 1'b0)
+            report_error($sformatf("in_ready is %b within two edges of the core reset's release (cycle %0d)",
+                                   in_ready, cycle));
+        end
+      end
+    join_none
   endtask
 
   // Both pins low together at their minimum lengths, from a clk edge
@@ -1677,6 +1693,382 @@
   endtask
 
   // ==========================================================================
+  // Run: flat_single
+  // ==========================================================================
+
+  task automatic set_control(bit enable, bit flat_single);
+    reg_write(REG_CTRL, (enable ? CTRL_ENABLE : 32'h0) | (flat_single ? CTRL_FLAT_SINGLE : 32'h0));
+  endtask
+
+  // AXI reset pin low for its minimum of four axi_clk edges, with the bus
+  // held idle
+  task automatic axi_reset();
+    axi.acquire();
+    @(posedge axi_clk);
+    #1;
+    axi_rst_n = 1'b0;
+    wait_axi_cycles(3);
+    @(posedge axi_clk);
+    #1;
+    axi_rst_n = 1'b1;
+    axi.busy = 1'b0;
+    shadow_defaults();
+    wait_axi_cycles(2);
+  endtask
+
+  task automatic check_model(dfts_case item);
+    logic [127:0] beats [BEATS];
+    model.symbol(item.settings, item.pairs, beats);
+    foreach (beats[b])
+      if (beats[b] !== item.beats[b])
+        fatal($sformatf("the bench model disagrees with case %s at beat %0d", item.name, b));
+  endtask
+
+  // The ramp and edge tables of the cases, one above 1.0, and a steep one
+  // whose products T[i] T[11-i] lie far from 2^30 at every i, at both ends
+  // of the 17-bit weight
+  function automatic void flat_taper(int index, dfts_config settings);
+    logic [15:0] boost [12] = '{16384, 24576, 32768, 40960, 49152, 65535,
+                                65535, 49152, 40960, 32768, 24576, 16384};
+    logic [15:0] steep [12] = '{0, 65535, 4096, 65535, 1, 49152,
+                                65535, 2, 65535, 16384, 65535, 65535};
+    for (int i = 0; i < 12; i++) begin
+      case (index)
+        0:       settings.taper[i] = 16'((32768 * (i + 1) + 6) / 13);
+        1:       settings.taper[i] = (i < 3) ? 16'(8192 * (i + 1)) : 16'h8000;
+        2:       settings.taper[i] = boost[i];
+        default: settings.taper[i] = steep[i];
+      endcase
+    end
+  endfunction
+
+  function automatic void put_cluster(dfts_config settings, int first, int count, bit cluster,
+                                      logic [31:0] unused = 32'h0);
+    for (int block = first; block < first + count; block++) begin
+      settings.map[block] = MAP_ALLOC | (cluster ? MAP_CLUSTER : 32'h0) | (unused & 32'hFFFF_FFF0);
+      if (block == first)
+        settings.map[block] |= MAP_FIRST;
+      if (block == first + count - 1)
+        settings.map[block] |= MAP_LAST;
+    end
+  endfunction
+
+  // Layouts 0 to 2 put one-block clusters beside blocks with FIRST alone,
+  // LAST alone and neither. Layouts 3 and 4 have a single one-block
+  // cluster, at block 40, for the stall sweeps.
+  function automatic dfts_config flat_layout(dfts_case item, int layout, int taper, bit flat_single);
+    dfts_config settings = item.settings.copy();
+    foreach (settings.map[block])
+      settings.map[block] = 32'h0;
+    case (layout)
+      0: begin
+        put_cluster(settings, 3, 1, 1'b0, 32'hA5A5_A5A0);
+        put_cluster(settings, 40, 2, 1'b1);
+      end
+      1: begin
+        put_cluster(settings, 10, 4, 1'b0);
+        put_cluster(settings, 97, 1, 1'b1);
+      end
+      2: begin
+        put_cluster(settings, 0, 1, 1'b0);
+        put_cluster(settings, 99, 1, 1'b1, 32'h5A5A_5A50);
+      end
+      3: begin
+        put_cluster(settings, 40, 1, 1'b0);
+        put_cluster(settings, 60, 4, 1'b1);
+      end
+      default: begin
+        put_cluster(settings, 20, 3, 1'b0);
+        put_cluster(settings, 40, 1, 1'b1);
+      end
+    endcase
+    flat_taper(taper, settings);
+    if (taper == 1)
+      settings.gains = 32'h00C0_0140;
+    if (taper == 2)
+      settings.gains = {item.settings.gains[15:0], item.settings.gains[31:16]};
+    settings.flat_single = flat_single;
+    return settings;
+  endfunction
+
+  // The two values of FLAT_SINGLE must give different beats in each
+  // one-block cluster, in all three where every_beat is set, and the same
+  // beats elsewhere, or the run could not tell them apart.
+  task automatic check_contrast(dfts_case item, dfts_config settings, bit every_beat, string label);
+    dfts_config   other = settings.copy();
+    logic [127:0] tapered [BEATS];
+    logic [127:0] flat    [BEATS];
+    logic [31:0]  entry;
+    int           differing;
+    other.flat_single = 1'b0;
+    model.symbol(other, item.pairs, tapered);
+    other.flat_single = 1'b1;
+    model.symbol(other, item.pairs, flat);
+    for (int block = 0; block < BLOCKS; block++) begin
+      entry = settings.map[block];
+      differing = 0;
+      for (int b = 3 * block; b < 3 * block + 3; b++)
+        if (tapered[b] !== flat[b])
+          differing++;
+      if (entry[0] && entry[2] && entry[3]) begin
+        if (differing == 0 || (every_beat && differing != 3))
+          fatal($sformatf("%s: FLAT_SINGLE changes %0d beats of the one-block cluster at block %0d",
+                          label, differing, block));
+      end else if (differing != 0) begin
+        fatal($sformatf("%s: FLAT_SINGLE changes block %0d, which is not a one-block cluster", label, block));
+      end
+    end
+  endtask
+
+  // Queues the pairs of a case under other settings, with the expected beats
+  // from the bench model. With either set, each block may instead show the
+  // other value of FLAT_SINGLE, for a symbol in flight when the bit changes.
+  function automatic int send_settings(dfts_case item, dfts_config settings, string label,
+                                       bit sof = 1'b0, bit either = 1'b0);
+    int             tag = new_tag();
+    expected_symbol symbol = new(label, tag);
+    dfts_config     other;
+    logic [127:0]   beats [BEATS];
+    model.symbol(settings, item.pairs, beats);
+    symbol.set_beats(beats);
+    if (either) begin
+      other = settings.copy();
+      other.flat_single = !settings.flat_single;
+      model.symbol(other, item.pairs, beats);
+      symbol.set_alternate(beats);
+    end
+    sink.expect_symbol(symbol);
+    source.push_symbol(item.pairs, tag, sof);
+    return tag;
+  endfunction
+
+  // As play, with the settings given for each symbol
+  task automatic play_settings(dfts_case item, dfts_config configs [$], string label);
+    int tags [$];
+    int target;
+    for (int i = 0; i < configs.size(); i++) begin
+      if (i >= 2)
+        wait_done(tags[i - 2], 40000, label);
+      if (i >= 1)
+        wait_started(tags[i - 1], 40000, label);
+      target = 1 - page;
+      program_page(target, configs[i]);
+      tags.push_back(send_settings(item, configs[i], $sformatf("%s, symbol %0d on page %0d", label, i, target),
+                                   1'b1));
+      page = target;
+    end
+    wait_drained(60000, label);
+  endtask
+
+  // Toggles the bit at random intervals while symbols drain
+  bit flat_toggling;
+  bit flat_toggler_done;
+  int flat_toggles;
+
+  task automatic toggle_flat();
+    bit value = 1'b0;
+    flat_toggles = 0;
+    while (flat_toggling) begin
+      wait_axi_cycles($urandom_range(30, 4));
+      value = !value;
+      set_control(1'b1, value);
+      flat_toggles++;
+    end
+    set_control(1'b1, 1'b0);
+    flat_toggler_done = 1'b1;
+  endtask
+
+  // out_ready is held low from each beat between 20 beats before block 40
+  // and its last beat, and the bit changes while the output stalls. The
+  // output FIFO fills and the mapper runs out of credits, so at some of
+  // these beats the mapper stops inside block 40, after the beat that took
+  // its entry. Every block must still be whole, and the sweep must see
+  // block 40 with both values.
+  task automatic flat_stall_sweep(dfts_case item, dfts_config settings, bit from_value, string label);
+    int block = 40;
+    int target = 1 - page;
+    int tag;
+    int waited;
+    int kept = 0;
+    int took = 0;
+    settings.flat_single = from_value;
+    check_contrast(item, settings, 1'b1, label);
+    program_page(target, settings);
+    for (int hold = 3 * block - 20; hold <= 3 * block + 2; hold++) begin
+      set_control(1'b1, from_value);
+      sink.hold_at_beat = hold;
+      sink.release_at   = -1;
+      tag = send_settings(item, settings, $sformatf("%s, held at beat %0d", label, hold),
+                          hold == 3 * block - 20, 1'b1);
+      page = target;
+      waited = 0;
+      while (!(sink.beats_of(tag) == hold && out_valid === 1'b1)) begin
+        @(posedge clk);
+        if (++waited > 10000)
+          fatal($sformatf("%s: beat %0d never came", label, hold));
+      end
+      wait_cycles(40);
+      set_control(1'b1, !from_value);
+      wait_cycles(10);
+      sink.release_at = cycle + 2;
+      wait_done(tag, 2000, label);
+      sink.hold_at_beat = -1;
+      sink.release_at   = -1;
+      if (sink.alternate_of[tag][block])
+        took++;
+      else
+        kept++;
+    end
+    $display("%s: block %0d kept FLAT_SINGLE %0d at %0d stall positions and took %0d at %0d",
+             label, block, from_value, kept, !from_value, took);
+    if (kept == 0 || took == 0)
+      report_error($sformatf("%s: the stall sweep did not cross the first beat of block %0d", label, block));
+  endtask
+
+  task automatic test_flat_single();
+    dfts_case    item;
+    dfts_case    full_band;
+    dfts_config  settings;
+    dfts_config  configs [$];
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [3:0]  strobe;
+    longint      written [int];
+    int          tags [$];
+    int          tag;
+    int          previous;
+    int          across;
+    int          alternates;
+
+    // Reset value and byte strobes
+    reg_expect(REG_CTRL, 32'h0, "CTRL after the start-up reset");
+    for (int start = 0; start < 4; start++) begin
+      for (int pattern = 0; pattern < 16; pattern++) begin
+        strobe = 4'(pattern);
+        reg_write(REG_CTRL, 32'(start));
+        data = $urandom;
+        data[1:0] = ~2'(start);
+        reg_write(REG_CTRL, data, strobe);
+        expected = strobe[0] ? {30'b0, data[1:0]} : 32'(start);
+        reg_expect(REG_CTRL, expected, $sformatf("CTRL %0d written with %h under strobes %b",
+                                                 start, data, strobe));
+      end
+    end
+    set_control(1'b0, 1'b1);
+    axi_reset();
+    reg_expect(REG_CTRL, 32'h0, "CTRL after an AXI reset");
+    check_registers("registers after an AXI reset");
+
+    get_case("one_rb", item);
+    get_case("size_100", full_band);
+    check_model(item);
+    check_model(full_band);
+
+    // One-block clusters of both clusters on both pages under four tapers,
+    // with the bit clear and then set
+    for (int flat = 0; flat < 2; flat++) begin
+      configs.delete();
+      for (int taper = 0; taper < 4; taper++) begin
+        for (int layout = 0; layout < 3; layout++) begin
+          settings = flat_layout(item, layout, taper, flat[0]);
+          check_contrast(item, settings, 1'b0, $sformatf("layout %0d, taper %0d", layout, taper));
+          configs.push_back(settings);
+        end
+      end
+      set_control(1'b1, flat[0]);
+      play_settings(item, configs, $sformatf("FLAT_SINGLE %0d", flat));
+    end
+    check_irq(EVT_DONE | EVT_FLIP, EVT_ALL, "one-block clusters");
+
+    // The bit is not part of the descriptor. Written after a symbol's first
+    // pair and before its drain, it holds for every block of that symbol.
+    settings = flat_layout(full_band, 2, 3, 1'b0);
+    check_contrast(full_band, settings, 1'b0, "between symbols");
+    program_page(page, settings);
+    set_control(1'b1, 1'b0);
+    previous = send_settings(full_band, settings, "1,200 points, FLAT_SINGLE 0");
+    tags.delete();
+    for (int k = 1; k <= 4; k++) begin
+      settings.flat_single = 1'(k % 2);
+      tag = send_settings(full_band, settings,
+                          $sformatf("1,200 points, FLAT_SINGLE %0d written after its first pair", k % 2));
+      wait_pairs(tag, 1, 5000, "between symbols");
+      wait_done(previous, 10000, "between symbols");
+      set_control(1'b1, settings.flat_single);
+      written[tag] = cycle;
+      tags.push_back(tag);
+      previous = tag;
+    end
+    wait_drained(20000, "between symbols");
+    foreach (tags[k])
+      if (sink.first_beat[tags[k]] < written[tags[k]] + 100)
+        report_error($sformatf("between symbols: symbol %0d started its drain %0d cycles after the write",
+                               tags[k], sink.first_beat[tags[k]] - written[tags[k]]));
+    check_irq(EVT_DONE, EVT_ALL, "between symbols");
+
+    // Bit toggled at random while symbols drain
+    settings = flat_layout(item, 2, 0, 1'b0);
+    program_page(page, settings);
+    flat_toggling     = 1'b1;
+    flat_toggler_done = 1'b0;
+    fork
+      toggle_flat();
+    join_none
+    tags.delete();
+    for (int k = 0; k < 6; k++)
+      tags.push_back(send_settings(item, settings, $sformatf("FLAT_SINGLE toggled in flight, symbol %0d", k),
+                                   1'b0, 1'b1));
+    wait_drained(20000, "toggled in flight");
+    flat_toggling = 1'b0;
+    wait (flat_toggler_done);
+    alternates = 0;
+    foreach (tags[k])
+      alternates += int'(sink.alternate_of[tags[k]][0]) + int'(sink.alternate_of[tags[k]][99]);
+    $display("Toggled in flight: %0d writes, %0d of %0d one-block clusters untapered",
+             flat_toggles, alternates, 2 * tags.size());
+    check_irq(EVT_DONE, EVT_ALL, "toggled in flight");
+
+    // Bit changed while an output stall holds the mapper, from 0 to 1 with
+    // the one-block cluster in cluster 0 and from 1 to 0 with it in cluster 1
+    flat_stall_sweep(item, flat_layout(item, 3, 3, 1'b0), 1'b0, "stall, cluster 0");
+    flat_stall_sweep(item, flat_layout(item, 4, 0, 1'b1), 1'b1, "stall, cluster 1");
+    check_irq(EVT_DONE | EVT_FLIP, EVT_ALL, "stall sweeps");
+
+    // A core reset keeps the bit
+    settings = flat_layout(item, 0, 3, 1'b1);
+    program_page(page, settings);
+    set_control(1'b1, 1'b1);
+    core_reset(4);
+    reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_FLAT_SINGLE, "CTRL after a core reset");
+    void'(send_settings(item, settings, "FLAT_SINGLE 1 after a core reset"));
+    wait_drained(5000, "after a core reset");
+    check_irq(EVT_DONE, EVT_ALL, "after a core reset");
+
+    // AXI reset while a symbol drains and the next waits. The bit returns
+    // to 0, the draining symbol may show either value at each one-block
+    // cluster, and the waiting one is tapered.
+    settings = flat_layout(full_band, 2, 3, 1'b1);
+    program_page(page, settings);
+    set_control(1'b1, 1'b1);
+    across = send_settings(full_band, settings, "1,200 points across an AXI reset", 1'b0, 1'b1);
+    settings.flat_single = 1'b0;
+    tag = send_settings(full_band, settings, "1,200 points waiting at an AXI reset");
+    wait_pairs(tag, full_band.pairs.size(), 10000, "AXI reset in mid-traffic");
+    while (sink.beats_of(across) < 150)
+      @(posedge clk);
+    axi_reset();
+    reg_expect(REG_CTRL, 32'h0, "CTRL after an AXI reset in mid-traffic");
+    wait_drained(20000, "AXI reset in mid-traffic");
+    check_irq(EVT_DONE, EVT_ALL, "AXI reset in mid-traffic");
+    settings = flat_layout(item, 1, 2, 1'b0);
+    program_page(page, settings);
+    set_enable(1'b1);
+    void'(send_settings(item, settings, "FLAT_SINGLE 0 after an AXI reset"));
+    wait_drained(5000, "after an AXI reset");
+    check_irq(EVT_DONE, EVT_ALL, "after an AXI reset");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -1700,18 +2092,19 @@
     $display("Run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
-      "workload":   test_workload();
-      "saturation": test_saturation();
-      "sizes":      test_sizes();
-      "clusters":   test_clusters();
-      "stalls":     test_stalls();
-      "pageflip":   test_pageflip();
-      "errors":     test_errors();
-      "reset_core": test_reset_core();
-      "reset_axi":  test_reset_axi();
-      "reset_both": test_reset_both();
-      "regs":       test_regs();
-      default:      fatal($sformatf("unknown run %s", test_name));
+      "workload":    test_workload();
+      "saturation":  test_saturation();
+      "sizes":       test_sizes();
+      "clusters":    test_clusters();
+      "stalls":      test_stalls();
+      "pageflip":    test_pageflip();
+      "errors":      test_errors();
+      "reset_core":  test_reset_core();
+      "reset_axi":   test_reset_axi();
+      "reset_both":  test_reset_both();
+      "regs":        test_regs();
+      "flat_single": test_flat_single();
+      default:       fatal($sformatf("unknown run %s", test_name));
     endcase
 
     wait_cycles(SETTLE_CYCLES);
