Revision B1: a write to BAD_TAGS or RECORD_ERRORS clears that counter, and ID reads 0x5342_4402
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -2,7 +2,9 @@
 // that live on clk beside it. A write takes AW and W together, registers them, and updates
 // the register and the response one cycle later. A read registers its address and loads
 // rdata one cycle later straight from both domains, which is a timed synchronous path
-// because axi_clk is clk divided by two with aligned edges.
+// because axi_clk is clk divided by two with aligned edges. A write to BAD_TAGS or
+// RECORD_ERRORS sets counter_clear where another register would take its data, and the
+// counter is cleared at the two clk edges that follow.
 module axi_regs
   import sbd_pkg::*;
 (
@@ -131,9 +133,29 @@
   // Register update
   logic write_ctrl_hit;
   logic write_frame_hit;
+  logic write_clear_hit;
 
   assign write_ctrl_hit = write_pending & (write_word == WORD_CTRL);
   assign write_frame_hit = write_pending & (write_word == WORD_FRAME_SIZE);
+  assign write_clear_hit = write_pending & (write_word[9:1] == WORD_BAD_TAGS[9:1]);
+
+  // Counter clear
+  // write_word still names the counter while counter_clear is high, because no
+  // write is taken until the response has been.
+  logic counter_clear;
+  logic bad_tags_reset;
+  logic record_errors_reset;
+
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
+      counter_clear <= 1'b0;
+    end else begin
+      counter_clear <= write_clear_hit;
+    end
+  end
+
+  assign bad_tags_reset = rst | (counter_clear & ~write_word[0]);
+  assign record_errors_reset = rst | (counter_clear & write_word[0]);
 
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -168,7 +190,7 @@
       write_bresp <= RESP_OKAY;
     end else if (write_pending) begin
       write_bvalid <= 1'b1;
-      write_bresp <= (write_ctrl_hit | write_frame_hit) ? RESP_OKAY : RESP_SLVERR;
+      write_bresp <= (write_ctrl_hit | write_frame_hit | write_clear_hit) ? RESP_OKAY : RESP_SLVERR;
     end else if (s_axi_bready) begin
       write_bvalid <= 1'b0;
     end
@@ -313,14 +335,14 @@
 
   clock_gate bad_tags_gate (
     .clk(clk),
-    .enable(err_tag_q | rst),
+    .enable(err_tag_q | bad_tags_reset),
     .test_enable(test_enable),
     .gated_clk(bad_tags_clk)
   );
 
   clock_gate record_errors_gate (
     .clk(clk),
-    .enable(err_record_q | rst),
+    .enable(err_record_q | record_errors_reset),
     .test_enable(test_enable),
     .gated_clk(record_errors_clk)
   );
@@ -334,7 +356,7 @@
   end
 
   always_ff @(posedge bad_tags_clk) begin
-    if (rst) begin
+    if (bad_tags_reset) begin
       bad_tags <= '0;
     end else if (err_tag_q && bad_tags != '1) begin
       bad_tags <= bad_tags + 32'd1;
@@ -342,7 +364,7 @@
   end
 
   always_ff @(posedge record_errors_clk) begin
-    if (rst) begin
+    if (record_errors_reset) begin
       record_errors <= '0;
     end else if (err_record_q && record_errors != '1) begin
       record_errors <= record_errors + 32'd1;
diff -ruN a/rtl/sbd_pkg.sv b/rtl/sbd_pkg.sv
--- a/rtl/sbd_pkg.sv
+++ b/rtl/sbd_pkg.sv
@@ -68,7 +68,7 @@
   localparam logic [11:0] REG_BAD_TAGS = 12'h010;
   localparam logic [11:0] REG_RECORD_ERRORS = 12'h014;
   localparam logic [11:0] REG_ID = 12'h018;
-  localparam logic [31:0] BLOCK_ID = 32'h5342_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h5342_4402;
   localparam logic [10:0] WIDTH8_RESET = 11'd240;
   localparam logic [10:0] HEIGHT8_RESET = 11'd135;
 
