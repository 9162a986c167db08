diff -ruN a/rtl/zrop.sv b/rtl/zrop.sv
--- a/rtl/zrop.sv
+++ b/rtl/zrop.sv
@@ -259,6 +259,7 @@
   logic [3:0]   set_valid;
   logic [3:0]   set_filling;
   logic [1:0]   set_lru_way;
+  logic [1:0]   set_other_way;
   logic         commit_valid;
   logic [5:0]   commit_line;
   logic [7:0]   commit_tag;
@@ -307,6 +308,7 @@
     .set_valid         (set_valid),
     .set_filling       (set_filling),
     .set_lru_way       (set_lru_way),
+    .set_other_way     (set_other_way),
     .commit_valid      (commit_valid),
     .commit_line       (commit_line),
     .commit_tag        (commit_tag),
@@ -576,6 +578,7 @@
     .set_valid         (set_valid),
     .set_filling       (set_filling),
     .set_lru_way       (set_lru_way),
+    .set_other_way     (set_other_way),
     .commit_valid      (commit_valid),
     .commit_line       (commit_line),
     .commit_tag        (commit_tag),
diff -ruN a/rtl/zrop_fill_evict.sv b/rtl/zrop_fill_evict.sv
--- a/rtl/zrop_fill_evict.sv
+++ b/rtl/zrop_fill_evict.sv
@@ -27,6 +27,7 @@
   input  logic [3:0]   set_valid,
   input  logic [3:0]   set_filling,
   input  logic [1:0]   set_lru_way,
+  input  logic [1:0]   set_other_way,
   output logic         commit_valid,
   output logic [5:0]   commit_line,
   output logic [7:0]   commit_tag,
@@ -241,15 +242,17 @@
     end
   end
 
-  // Prefer an empty way, then the pseudo-LRU way, then any way that can go.
+  // Prefer an empty way, then the pseudo-LRU way, the other way of its pair, and then the other pair in the
+  // order of its own bit. Later lines take priority.
   always_comb begin
     evictable = ~set_filling & ~busy_ways & ~written_ways;
     victim_found = |evictable;
-    victim_pick = 2'd0;
-    for (int w = 3; w >= 0; w--) begin
-      if (evictable[w]) begin
-        victim_pick = w[1:0];
-      end
+    victim_pick = set_other_way ^ 2'd1;
+    if (evictable[set_other_way]) begin
+      victim_pick = set_other_way;
+    end
+    if (evictable[set_lru_way ^ 2'd1]) begin
+      victim_pick = set_lru_way ^ 2'd1;
     end
     if (evictable[set_lru_way]) begin
       victim_pick = set_lru_way;
diff -ruN a/rtl/zrop_hiz.sv b/rtl/zrop_hiz.sv
--- a/rtl/zrop_hiz.sv
+++ b/rtl/zrop_hiz.sv
@@ -214,7 +214,7 @@
         macro_addr[m] = maint_word;
         macro_wdata[m] = (op_q == OP_WRITE_WORD) ? data_q : merged_word;
       end else begin
-        macro_ce[m] = r0_valid & ~hiz_block & (r0_macro == m[1:0]);
+        macro_ce[m] = s1_load & (r0_macro == m[1:0]);
         macro_we[m] = 1'b0;
         macro_addr[m] = r0_word;
         macro_wdata[m] = merged_word;
@@ -222,9 +222,10 @@
     end
   end
 
+  // The reset restarts the sweep, but no macro is enabled before the reset is released.
   zrop_sram_256x128 hiz0 (
     .clk   (clk),
-    .ce    (macro_ce[0]),
+    .ce    (macro_ce[0] & ~rst),
     .we    (macro_we[0]),
     .addr  (macro_addr[0]),
     .wdata (macro_wdata[0]),
@@ -233,7 +234,7 @@
 
   zrop_sram_256x128 hiz1 (
     .clk   (clk),
-    .ce    (macro_ce[1]),
+    .ce    (macro_ce[1] & ~rst),
     .we    (macro_we[1]),
     .addr  (macro_addr[1]),
     .wdata (macro_wdata[1]),
@@ -242,7 +243,7 @@
 
   zrop_sram_256x128 hiz2 (
     .clk   (clk),
-    .ce    (macro_ce[2]),
+    .ce    (macro_ce[2] & ~rst),
     .we    (macro_we[2]),
     .addr  (macro_addr[2]),
     .wdata (macro_wdata[2]),
@@ -251,7 +252,7 @@
 
   zrop_sram_256x128 hiz3 (
     .clk   (clk),
-    .ce    (macro_ce[3]),
+    .ce    (macro_ce[3] & ~rst),
     .we    (macro_we[3]),
     .addr  (macro_addr[3]),
     .wdata (macro_wdata[3]),
diff -ruN a/rtl/zrop_tags.sv b/rtl/zrop_tags.sv
--- a/rtl/zrop_tags.sv
+++ b/rtl/zrop_tags.sv
@@ -41,6 +41,7 @@
   output logic [3:0]   set_valid,
   output logic [3:0]   set_filling,
   output logic [1:0]   set_lru_way,
+  output logic [1:0]   set_other_way,   // pseudo-LRU way of the other pair
   input  logic         commit_valid,
   input  logic [5:0]   commit_line,
   input  logic [7:0]   commit_tag,
@@ -339,6 +340,7 @@
   logic [2:0] plru_bits;
   assign plru_bits = set_plru[alloc_set];
   assign set_lru_way = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};
+  assign set_other_way = plru_bits[0] ? {1'b0, plru_bits[1]} : {1'b1, plru_bits[2]};
 
   always_comb begin
     for (int w = 0; w < 4; w++) begin
