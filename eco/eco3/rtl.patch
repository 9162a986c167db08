diff -ruN a/rtl/zrop.sv b/rtl/zrop.sv
--- a/rtl/zrop.sv
+++ b/rtl/zrop.sv
@@ -268,6 +268,7 @@
   logic         read_dirty;
   logic [7:0]   read_tag;
   logic [15:0]  read_fc;
+  logic         read_cleared;
   logic         clean_valid;
   logic [5:0]   clean_line;
   logic         fill_done_valid;
@@ -317,6 +318,7 @@
     .read_dirty        (read_dirty),
     .read_tag          (read_tag),
     .read_fc           (read_fc),
+    .read_cleared      (read_cleared),
     .clean_valid       (clean_valid),
     .clean_line        (clean_line),
     .fill_done_valid   (fill_done_valid),
@@ -587,6 +589,7 @@
     .read_dirty        (read_dirty),
     .read_tag          (read_tag),
     .read_fc           (read_fc),
+    .read_cleared      (read_cleared),
     .clean_valid       (clean_valid),
     .clean_line        (clean_line),
     .fill_done_valid   (fill_done_valid),
diff -ruN a/rtl/zrop_decompress.sv b/rtl/zrop_decompress.sv
--- a/rtl/zrop_decompress.sv
+++ b/rtl/zrop_decompress.sv
@@ -18,6 +18,7 @@
 );
 
   localparam int GROUPS = COMPRESS_PIXELS / 8;
+  localparam logic [31:0] DEPTH_ONE = 32'h3F80_0000;
 
   // BEAT REGISTER
   logic         held_valid;
@@ -83,10 +84,22 @@
   end
 
   // A raw beat fills the low 8 pixels, and the upper ones are not counted.
+  logic [COMPRESS_PIXELS*32-1:0] read_pixels;
+
   always_comb begin
-    next_pixels = expanded;
+    read_pixels = expanded;
     if (!held_compressed) begin
-      next_pixels[255:0] = held_beat;
+      read_pixels[255:0] = held_beat;
+    end
+  end
+
+  // Pixels of a tile that is not well formed are clamped as the input depths are, so that the
+  // banks hold no cleared mark from L2 and every write-back is well formed.
+  always_comb begin
+    for (int i = 0; i < COMPRESS_PIXELS; i++) begin
+      logic [31:0] pixel;
+      pixel = read_pixels[32*i +: 32];
+      next_pixels[32*i +: 32] = pixel[31] ? 32'h0 : (pixel > DEPTH_ONE ? DEPTH_ONE : pixel);
     end
   end
 
diff -ruN a/rtl/zrop_fill_evict.sv b/rtl/zrop_fill_evict.sv
--- a/rtl/zrop_fill_evict.sv
+++ b/rtl/zrop_fill_evict.sv
@@ -36,6 +36,7 @@
   input  logic         read_dirty,
   input  logic [7:0]   read_tag,
   input  logic [15:0]  read_fc,
+  input  logic         read_cleared,
   output logic         clean_valid,
   output logic [5:0]   clean_line,
   output logic         fill_done_valid,
@@ -319,6 +320,7 @@
   logic [11:0]  scan_tile;
   logic         writes_outstanding;
   logic         walk_start;
+  logic         walk_drop;
 
   assign cmd_busy = command_state != C_IDLE;
   assign invalidate_all = (command_state == C_CLEAR) | (command_state == C_INVALIDATE);
@@ -327,8 +329,11 @@
   // Word n of the scan is macro n[9:8], address n[7:0]; slot bits come from scan_slot.
   assign scan_tile = {scan_word[7:4], scan_slot[1], scan_word[9], scan_word[3:0], scan_slot[0], scan_word[8]};
 
+  // A line filled as a cleared tile is dropped by the walk, written back first if dirty. Its banks
+  // still mark cleared pixels, which would follow a later CLEAR_DEPTH instead of the depth in L2.
   assign walk_start = (command_state == C_WALK) & read_valid & read_dirty & evict_idle & wb_slot_free;
-  assign clean_valid = walk_start;
+  assign walk_drop = (command_state == C_WALK) & read_valid & ~read_dirty & read_cleared;
+  assign clean_valid = walk_start | walk_drop;
   assign clean_line = walk_line;
   assign read_line = (command_state == C_WALK) ? walk_line : commit_line;
 
diff -ruN a/rtl/zrop_hazard.sv b/rtl/zrop_hazard.sv
--- a/rtl/zrop_hazard.sv
+++ b/rtl/zrop_hazard.sv
@@ -119,7 +119,9 @@
   assign hold = pipe_match | ~r3_free | ~entry_available | ~credit_ok | s3_block;
   assign s3_exit = r2_valid & ~hold;
 
-  assign drop = (r2_coverage == 4'd0) | (~parked_match & s3_reject);
+  // With one depth function in flight a reject stays right behind an older quad on the same x, y,
+  // so the quad is dropped and counted like any other rejected quad.
+  assign drop = (r2_coverage == 4'd0) | s3_reject;
   assign skip = ~drop & ~parked_match & s3_trivial & ~cfg_write;
   assign go = ~drop & ~skip & ~parked_match & s3_hit & s3_ready;
   assign park = ~drop & ~skip & ~go;
@@ -138,8 +140,9 @@
   always_ff @(posedge clk) begin
     touch_line <= s3_line;
   end
-  assign ev_rejected = s3_exit & (r2_coverage != 4'd0) & ~parked_match & s3_reject;
-  assign ev_trivial = s3_exit & (r2_coverage != 4'd0) & ~parked_match & ~s3_reject & s3_trivial;
+  // A quad behind a parked one on its x, y keeps its trivial verdict, though it may not skip.
+  assign ev_rejected = s3_exit & (r2_coverage != 4'd0) & s3_reject;
+  assign ev_trivial = s3_exit & (r2_coverage != 4'd0) & ~s3_reject & s3_trivial;
 
   // REPLAY CHOICE
   // Oldest parked entry whose line is ready and whose older same-word quads have all written.
diff -ruN a/rtl/zrop_rmw.sv b/rtl/zrop_rmw.sv
--- a/rtl/zrop_rmw.sv
+++ b/rtl/zrop_rmw.sv
@@ -76,8 +76,8 @@
   logic [127:0] r5_depth;
   logic [3:0]   r5_coverage;
   logic [15:0]  r5_prim;
-  logic [15:0]  r5_qmin;
-  logic [15:0]  r5_qmax;
+  logic [3:0]   r5_min_before [4];
+  logic [3:0]   r5_max_before [4];
   logic         r5_fc;
   logic [127:0] r5_stored;
 
@@ -198,33 +198,38 @@
     r4_prim <= s4_prim;
   end
 
-  // S5: BANK DATA REGISTER AND BOUNDS OF THE QUAD
-  // The covered range is formed again here rather than carried through the table.
-  logic [15:0] s5_qmin;
-  logic [15:0] s5_qmax;
-
-  logic [63:0] masked_floor;
-  logic [67:0] masked_key;
-  logic [15:0] min_low;
-  logic [15:0] min_high;
-  logic [16:0] max_low;
-  logic [16:0] max_high;
-  logic [16:0] max_key;
+  // S5: BANK DATA REGISTER AND ORDER OF THE QUAD'S CODES
+  // The line is widened by the pixels that pass, which are known only late in S6. The order of
+  // the four floor codes and of the four ceiling keys is found here, so that S6 only picks the
+  // first passing pixel in each order. Equal codes are ordered by pixel number.
+  logic [15:0] floor_code [4];
+  logic [16:0] ceiling_key [4];    // floor code and a nonzero-remainder bit
+  logic [3:0]  s5_min_before [4];  // pixels whose floor code comes before pixel i's
+  logic [3:0]  s5_max_before [4];  // pixels whose ceiling key comes before pixel i's
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      masked_floor[16*i +: 16] = r4_coverage[i] ? r4_depth[32*i + 15 +: 16] : 16'hFFFF;
-      masked_key[17*i +: 17] = r4_coverage[i] ? {r4_depth[32*i + 15 +: 16], r4_depth[32*i +: 15] != 15'd0} : 17'd0;
+      floor_code[i] = r4_depth[32*i + 15 +: 16];
+      ceiling_key[i] = {r4_depth[32*i + 15 +: 16], r4_depth[32*i +: 15] != 15'd0};
     end
   end
 
-  assign min_low = masked_floor[15:0] < masked_floor[31:16] ? masked_floor[15:0] : masked_floor[31:16];
-  assign min_high = masked_floor[47:32] < masked_floor[63:48] ? masked_floor[47:32] : masked_floor[63:48];
-  assign s5_qmin = min_low < min_high ? min_low : min_high;
-  assign max_low = masked_key[16:0] > masked_key[33:17] ? masked_key[16:0] : masked_key[33:17];
-  assign max_high = masked_key[50:34] > masked_key[67:51] ? masked_key[50:34] : masked_key[67:51];
-  assign max_key = max_low > max_high ? max_low : max_high;
-  assign s5_qmax = max_key[16:1] + {15'd0, max_key[0]};
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      for (int j = 0; j < 4; j++) begin
+        if (j < i) begin
+          s5_min_before[i][j] = floor_code[j] <= floor_code[i];
+          s5_max_before[i][j] = ceiling_key[j] >= ceiling_key[i];
+        end else if (j > i) begin
+          s5_min_before[i][j] = floor_code[j] < floor_code[i];
+          s5_max_before[i][j] = ceiling_key[j] > ceiling_key[i];
+        end else begin
+          s5_min_before[i][j] = 1'b0;
+          s5_max_before[i][j] = 1'b0;
+        end
+      end
+    end
+  end
 
   assign fc_line = r4_line;
   assign fc_quad = {r4_y[1:0], r4_x[1:0]};
@@ -246,8 +251,8 @@
     r5_depth <= r4_depth;
     r5_coverage <= r4_coverage;
     r5_prim <= r4_prim;
-    r5_qmin <= s5_qmin;
-    r5_qmax <= s5_qmax;
+    r5_min_before <= s5_min_before;
+    r5_max_before <= s5_max_before;
     r5_fc <= fc_flag;
     r5_stored <= bank_out[{r4_y[0], r4_x[0]}];
   end
@@ -293,12 +298,30 @@
   assign s6_any_write = r5_valid & ~r5_skip & cfg_write & (|pass);
 
   // S6: LINE UPDATE
-  // Bounds widen by the quad's covered range, which holds every depth the quad can write.
-  // The widened bounds land at S7, so an S7 update of the same line is forwarded here.
+  // Bounds widen by the codes of the pixels that pass, which are the ones written. The widened
+  // bounds land at S7, so an S7 update of the same line is forwarded here.
+  logic [3:0]  min_pick;
+  logic [3:0]  max_pick;
+  logic [15:0] written_min;
+  logic [16:0] written_key;
+  logic [15:0] written_max;
   logic [15:0] current_min;
   logic [15:0] current_max;
   logic        forward;
 
+  always_comb begin
+    written_min = 16'd0;
+    written_key = 17'd0;
+    for (int i = 0; i < 4; i++) begin
+      min_pick[i] = pass[i] & ((pass & r5_min_before[i]) == 4'd0);
+      max_pick[i] = pass[i] & ((pass & r5_max_before[i]) == 4'd0);
+      written_min = written_min | (min_pick[i] ? r5_depth[32*i + 15 +: 16] : 16'd0);
+      written_key = written_key | (max_pick[i] ? {r5_depth[32*i + 15 +: 16], r5_depth[32*i +: 15] != 15'd0} : 17'd0);
+    end
+  end
+
+  assign written_max = written_key[16:1] + {15'd0, written_key[0]};
+
   assign s6_line = r5_line;
   assign forward = r6_valid & r6_write & (r6_line == r5_line);
   assign current_min = forward ? r6_min : s6_line_min;
@@ -331,8 +354,8 @@
     r6_prim <= r5_prim;
     r6_line <= r5_line;
     r6_quad <= {r5_y[1:0], r5_x[1:0]};
-    r6_min <= (r5_qmin < current_min) ? r5_qmin : current_min;
-    r6_max <= (r5_qmax > current_max) ? r5_qmax : current_max;
+    r6_min <= (written_min < current_min) ? written_min : current_min;
+    r6_max <= (written_key > {current_max, 1'b0}) ? written_max : current_max;
   end
 
   // S7
diff -ruN a/rtl/zrop_tags.sv b/rtl/zrop_tags.sv
--- a/rtl/zrop_tags.sv
+++ b/rtl/zrop_tags.sv
@@ -52,7 +52,8 @@
   output logic         read_dirty,
   output logic [7:0]   read_tag,
   output logic [15:0]  read_fc,
-  input  logic         clean_valid,
+  output logic         read_cleared,
+  input  logic         clean_valid,     // flush walk: the line is written back or dropped
   input  logic [5:0]   clean_line,
 
   // FILL COMPLETION
@@ -91,6 +92,7 @@
       end else if (s7_write & (s7_line == l[5:0])) begin
         line_dirty[l] <= 1'b1;
       end else if (clean_valid & (clean_line == l[5:0])) begin
+        line_valid[l] <= ~line_cleared[l];
         line_dirty[l] <= 1'b0;
       end
     end
@@ -353,6 +355,7 @@
   assign read_dirty = line_dirty[read_line];
   assign read_tag = line_tag[read_line];
   assign read_fc = line_fc[read_line];
+  assign read_cleared = line_cleared[read_line];
 
   // ASSERTIONS
   // A tile is never given a second line in its set.
