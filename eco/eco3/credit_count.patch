diff -ruN a/rtl/zrop_dispatch.sv b/rtl/zrop_dispatch.sv
--- a/rtl/zrop_dispatch.sv
+++ b/rtl/zrop_dispatch.sv
@@ -40,25 +40,32 @@
   assign ev_quad_out = sent;
 
   // CREDIT COUNT
+  // credit_take arrives late from S3 as well, so the count is formed for each change that it and a send
+  // can make together, and the two pick one at the end.
   logic [4:0] used;
-  logic [4:0] used_kept;
+  logic [4:0] used_held;
+  logic [4:0] used_taken;
   logic [4:0] used_sent;
   logic       give_back_empty;
 
   assign give_back_empty = s7_valid & (s7_coverage == 4'd0);
-  assign used_kept = used + {4'd0, credit_take} - {4'd0, give_back_empty};
-  assign used_sent = used_kept - 5'd1;
+  assign used_held = used - {4'd0, give_back_empty};
+  assign used_taken = used_held + 5'd1;
+  assign used_sent = used_held - 5'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       used <= 5'd0;
       credit_ok <= 1'b0;
-    end else if (sent) begin
+    end else if (credit_take & ~sent) begin
+      used <= used_taken;
+      credit_ok <= used_taken < 5'(CREDITS);
+    end else if (sent & ~credit_take) begin
       used <= used_sent;
       credit_ok <= used_sent < 5'(CREDITS);
     end else begin
-      used <= used_kept;
-      credit_ok <= used_kept < 5'(CREDITS);
+      used <= used_held;
+      credit_ok <= used_held < 5'(CREDITS);
     end
   end
 
