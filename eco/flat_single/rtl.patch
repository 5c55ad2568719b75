RTL of revisions A1 and B1: CTRL.FLAT_SINGLE, a one-block cluster sent
untapered (specification, sections 6.3 and 14). Applied with patch -p1 to a
copy of the tree by make.

--- a/rtl/dfts_mapper.sv
+++ b/rtl/dfts_mapper.sv
@@ -15,6 +15,9 @@
   input  desc_t         drain_desc,
   output logic          drain_done,
 
+  // CTRL.FLAT_SINGLE, on axi_clk
+  input  logic          flat_single,
+
   // map RAM port 1
   output logic          m_rd_en,
   output logic [7:0]    m_rd_addr,
@@ -232,11 +235,13 @@
     issue_control.cluster = block_cluster;
     issue_control.first   = block_first;
     issue_control.last    = block_last;
+    // With FLAT_SINGLE set, a one-block cluster is issued as a middle block,
+    // which takes the weight 1.0. The bit is sampled with the entry alone.
     if (beat == 2'd0) begin
       issue_control.read    = entry_read;
       issue_control.cluster = next_entry[MAP_CLUSTER];
-      issue_control.first   = next_entry[MAP_FIRST];
-      issue_control.last    = next_entry[MAP_LAST];
+      issue_control.first   = next_entry[MAP_FIRST] & ~(flat_single & next_entry[MAP_LAST]);
+      issue_control.last    = next_entry[MAP_LAST] & ~(flat_single & next_entry[MAP_FIRST]);
     end
   end
 
--- a/rtl/dfts_regs.sv
+++ b/rtl/dfts_regs.sv
@@ -29,6 +29,7 @@
 
   // register outputs to the core
   output logic         enable,
+  output logic         flat_single,
   output logic [6:0]   page_size  [0:1],
   output logic [15:0]  page_gain0 [0:1],
   output logic [15:0]  page_gain1 [0:1],
@@ -248,6 +249,7 @@
   always_ff @(posedge config_clk) begin
     if (axi_rst) begin
       enable        <= 1'b0;
+      flat_single   <= 1'b0;
       irq_enable    <= 5'd0;
       page_size[0]  <= RESET_SIZE;
       page_size[1]  <= RESET_SIZE;
@@ -260,7 +262,8 @@
       end
     end else if (write_regs) begin
       if (aw_word == WORD_CTRL && w_strb[0]) begin
-        enable <= w_data[0];
+        enable      <= w_data[0];
+        flat_single <= w_data[1];
       end
       if (aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
         irq_enable <= w_data[4:0];
@@ -359,7 +362,7 @@
   always_comb begin
     read_value = 32'd0;
     case (ar_word)
-      WORD_CTRL       : read_value = {31'd0, enable};
+      WORD_CTRL       : read_value = {30'd0, flat_single, enable};
       WORD_STATUS     : read_value = {28'd0, status};
       WORD_IRQ_STATUS : read_value = {27'd0, irq_status};
       WORD_IRQ_ENABLE : read_value = {27'd0, irq_enable};
--- a/rtl/lectoure_dfts.sv
+++ b/rtl/lectoure_dfts.sv
@@ -82,6 +82,7 @@
 
   // register file
   logic              enable;
+  logic              flat_single;
   logic [6:0]        page_size  [0:1];
   logic [15:0]       page_gain0 [0:1];
   logic [15:0]       page_gain1 [0:1];
@@ -220,6 +221,7 @@
     .s_axi_rresp   (s_axi_rresp),
     .irq           (irq),
     .enable        (enable),
+    .flat_single   (flat_single),
     .page_size     (page_size),
     .page_gain0    (page_gain0),
     .page_gain1    (page_gain1),
@@ -755,6 +757,7 @@
     .drain_start (drain_start),
     .drain_desc  (drain_desc),
     .drain_done  (drain_done),
+    .flat_single (flat_single),
     .m_rd_en     (m_rd_en),
     .m_rd_addr   (m_rd_addr),
     .m_rd_data   (m_rd_data),
