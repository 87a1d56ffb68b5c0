--- a/rtl/top_ahb.sv
+++ b/rtl/top_ahb.sv
@@ -182,7 +182,9 @@
           bus_channel               <= access_word[9:8];
         end else if (pending_log_control) begin
           log_enable  <= hwdata[0];
-          log_select  <= hwdata[7:4];
+          if (|hwdata[7:4]) begin
+            log_select <= hwdata[7:4];
+          end
           log_request <= hwdata[1];
           log_clear   <= 1'b1;
         end else begin
@@ -296,7 +298,9 @@
               state       <= IDLE;
               hreadyout_q <= 1'b1;
               log_enable  <= hwdata[0];
-              log_select  <= hwdata[7:4];
+              if (|hwdata[7:4]) begin
+                log_select <= hwdata[7:4];
+              end
               log_request <= hwdata[1];
               log_clear   <= 1'b1;
             end else begin
