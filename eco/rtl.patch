--- a/rtl/cdr_top.sv
+++ b/rtl/cdr_top.sv
@@ -193,6 +193,7 @@
   logic [3:0]   record_valid;
   logic [415:0] record_data;
   logic [3:0]   record_take;
+  logic [3:0]   log_select;
 
   // CHANNEL 0
   cdr_chan u_chan0 (
@@ -248,6 +249,7 @@
     .clk          (chan_lclk[0]),
     .rst_n        (chan_lrst_n[0]),
     .scan_en      (scan_en),
+    .select       (log_select[0]),
     .fail_valid   (fail_valid[0]),
     .fail_data    (fail_data[71:0]),
     .fail_ready   (fail_ready[0]),
@@ -311,6 +313,7 @@
     .clk          (chan_lclk[1]),
     .rst_n        (chan_lrst_n[1]),
     .scan_en      (scan_en),
+    .select       (log_select[1]),
     .fail_valid   (fail_valid[1]),
     .fail_data    (fail_data[143:72]),
     .fail_ready   (fail_ready[1]),
@@ -374,6 +377,7 @@
     .clk          (chan_lclk[2]),
     .rst_n        (chan_lrst_n[2]),
     .scan_en      (scan_en),
+    .select       (log_select[2]),
     .fail_valid   (fail_valid[2]),
     .fail_data    (fail_data[215:144]),
     .fail_ready   (fail_ready[2]),
@@ -437,6 +441,7 @@
     .clk          (chan_lclk[3]),
     .rst_n        (chan_lrst_n[3]),
     .scan_en      (scan_en),
+    .select       (log_select[3]),
     .fail_valid   (fail_valid[3]),
     .fail_data    (fail_data[287:216]),
     .fail_ready   (fail_ready[3]),
@@ -500,6 +505,7 @@
     .reg_error       (reg_error),
     .reg_rdata       (reg_rdata),
     .log_enable      (log_enable),
+    .log_select      (log_select),
     .log_request     (log_request),
     .log_clear       (log_clear),
     .log_address     (log_address),
--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -23,6 +23,7 @@
   input  logic [3:0]   reg_error,
   input  logic [127:0] reg_rdata,
   output logic         log_enable,
+  output logic [3:0]   log_select,
   output logic         log_request,
   output logic         log_clear,
   output logic [10:0]  log_address,
@@ -133,7 +134,7 @@
     case (access_word[2:0])
       3'd0:    global_rdata = BLOCK_ID;
       3'd1:    global_rdata = {15'd0, log_full, 4'd0, flag_fail, flag_pass, flag_lock};
-      3'd2:    global_rdata = {31'd0, log_enable};
+      3'd2:    global_rdata = {24'd0, log_select, 3'd0, log_enable};
       3'd3:    global_rdata = {22'd0, log_count};
       3'd4:    global_rdata = log_lost;
       3'd5:    global_rdata = timestamp;
@@ -152,6 +153,7 @@
       write_pending <= 1'b0;
       scratch       <= 32'd0;
       log_enable    <= 1'b1;
+      log_select    <= 4'hf;
       log_request   <= 1'b0;
       log_clear     <= 1'b0;
       reg_sel       <= 4'd0;
@@ -180,6 +182,7 @@
           bus_channel               <= access_word[9:8];
         end else if (pending_log_control) begin
           log_enable  <= hwdata[0];
+          log_select  <= hwdata[7:4];
           log_request <= hwdata[1];
           log_clear   <= 1'b1;
         end else begin
@@ -293,6 +296,7 @@
               state       <= IDLE;
               hreadyout_q <= 1'b1;
               log_enable  <= hwdata[0];
+              log_select  <= hwdata[7:4];
               log_request <= hwdata[1];
               log_clear   <= 1'b1;
             end else begin
--- a/rtl/top_fail_queue.sv
+++ b/rtl/top_fail_queue.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         select,
   input  logic         fail_valid,
   input  logic [71:0]  fail_data,
   output logic         fail_ready,
@@ -20,8 +21,9 @@
   logic         push;
 
   // The partition stops at the throttle, so a push into a full queue only
-  // happens if it ignores fail_ready, and that record is dropped.
-  assign push = fail_valid & ~count[3];
+  // happens if it ignores fail_ready, and that record is dropped. A record of
+  // a channel that is not selected for the log is dropped here as well.
+  assign push = fail_valid & select & ~count[3];
 
   assign count_next = count + {3'd0, push} - {3'd0, record_take};
 
