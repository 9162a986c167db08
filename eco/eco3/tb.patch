diff -ruN a/tb/zrop_tb.sv b/tb/zrop_tb.sv
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -365,6 +365,7 @@
   // SCOREBOARD STATE
   logic [31:0] depth_model [TILES * TILE_PIXELS];
   bit          pixel_cleared [TILES * TILE_PIXELS];
+  bit          pixel_undefined [TILES * TILE_PIXELS];  // filled from a tile that is not well formed
   bit          tile_cleared [TILES];               // HiZ entry marked cleared
   bit          tile_dirty_cleared [TILES];         // written since the clear, so its write-back counts
   int          store_kind [TILES];                 // 0 no verdict, 1 cleared, 2 bounds
@@ -385,6 +386,7 @@
     longint      accepted;
     bit          timed;
     bit          droppable;
+    int          serial;
   } expect_t;
 
   expect_t expected [$];
@@ -476,6 +478,12 @@
 
   int          covered_quads;
   int          write_off_quads;
+  int          passing_write_on;                   // covered quads that pass every covered pixel, by depth write
+  int          passing_write_off;
+  int          passing_behind;                     // of those with write off, accepted behind an untested quad
+  int          quad_serial;                        // acceptance number, never cleared
+  int          youngest_serial [int];              // youngest covered quad by x, y
+  int          tested_serial [int];                // youngest dispatched quad by x, y
   logic [31:0] rejected_seen;                      // counters at the last checkpoint
   logic [31:0] trivial_seen;
   logic [31:0] misses_seen;
@@ -566,14 +574,18 @@
     end
   endfunction
 
+  // A tile that is not well formed gives undefined depths until they are written or written back.
   function automatic void model_from_l2(int tile);
     tile_beats_t  beats;
     tile_depths_t pixels;
+    bit           undefined;
     l2.get_tile(l2.active_surface, tile, beats);
     decode_tile(beats, pixels);
+    undefined = tile_fault(beats, pixels) >= 0;
     for (int p = 0; p < TILE_PIXELS; p++) begin
       depth_model[tile * TILE_PIXELS + p] = pixels[p];
       pixel_cleared[tile * TILE_PIXELS + p] = 1'b0;
+      pixel_undefined[tile * TILE_PIXELS + p] = undefined;
     end
   endfunction
 
@@ -615,6 +627,7 @@
       store_kind[t] = 1;
       for (int p = 0; p < TILE_PIXELS; p++) begin
         pixel_cleared[t * TILE_PIXELS + p] = 1'b1;
+        pixel_undefined[t * TILE_PIXELS + p] = 1'b0;
       end
     end
   endfunction
@@ -640,6 +653,7 @@
     bit         write;
     logic [3:0] passed;
     expect_t    entry;
+    int         serial;
     tile = tile_of(x, y);
     base = tile * TILE_PIXELS + quad_of(x, y) * 4;
     func = cfg[0][2:0];
@@ -652,16 +666,23 @@
       if (coverage[i]) begin
         logic [31:0] incoming;
         incoming = clamp_depth(depth[32 * i +: 32]);
+        if (pixel_undefined[base + i] && func != FUNC_ALWAYS && func != FUNC_NEVER) begin
+          fail($sformatf("bench: func %0d tests pixel %0d of tile %0d, whose depth is undefined", func,
+                         quad_of(x, y) * 4 + i, tile));
+        end
         if (depth_pass(func, incoming, pixel_value(base + i))) begin
           passed[i] = 1'b1;
           if (write) begin
             depth_model[base + i] = incoming;
             pixel_cleared[base + i] = 1'b0;
+            pixel_undefined[base + i] = 1'b0;
           end
         end
       end
     end
     model_quads_in++;
+    quad_serial++;
+    serial = quad_serial;
     if (coverage != 4'd0) begin
       if (passed == 4'd0) begin
         bound_rejected++;
@@ -690,6 +711,7 @@
       entry.accepted = cycle;
       entry.timed = timed;
       entry.droppable = rst_n !== 1'b1;
+      entry.serial = serial;
       expected.push_back(entry);
     end
     if (timed) begin
@@ -701,7 +723,7 @@
     end
     last_accept_cycle = cycle;
     accept_cycle_of[int'(prim)] = cycle;
-    macro_quad_accepted(x, y, coverage, write, passed);
+    macro_quad_accepted(x, y, coverage, write, passed, serial);
   endfunction
 
   function automatic void dispatch_quad();
@@ -738,6 +760,7 @@
       end
       timed_dispatched++;
     end
+    macro_quad_dispatched(disp_x, disp_y, expected[found].serial);
     expected.delete(found);
     model_quads_out++;
     last_dispatch_cycle = cycle;
@@ -766,6 +789,13 @@
       if (landed.surface == l2.active_surface) begin
         l2.get_tile(landed.surface, landed.tile, beats);
         if (landed.half == 0) begin
+          // Pixels still cleared now hold the clear depth of this write-back.
+          for (int p = 0; p < TILE_PIXELS; p++) begin
+            if (pixel_cleared[landed.tile * TILE_PIXELS + p]) begin
+              depth_model[landed.tile * TILE_PIXELS + p] = clear_value();
+              pixel_cleared[landed.tile * TILE_PIXELS + p] = 1'b0;
+            end
+          end
           if (tile_cleared[landed.tile] && !tile_dirty_cleared[landed.tile]) begin
             clear_tile_writes++;
             clear_words[hiz_macro_of_tile(landed.tile) * 256 + hiz_word_of_tile(landed.tile)] = 1;
@@ -781,6 +811,12 @@
         end
         if (landed.half == 1 || beats[0][31]) begin
           decode_tile(beats, pixels);
+          for (int p = 0; p < TILE_PIXELS; p++) begin
+            if (pixel_undefined[landed.tile * TILE_PIXELS + p]) begin
+              depth_model[landed.tile * TILE_PIXELS + p] = pixels[p];
+              pixel_undefined[landed.tile * TILE_PIXELS + p] = 1'b0;
+            end
+          end
           least = pixels[0];
           most = pixels[0];
           for (int p = 1; p < TILE_PIXELS; p++) begin
@@ -1062,6 +1098,11 @@
     fills_asked = 0;
     covered_quads = 0;
     write_off_quads = 0;
+    passing_write_on = 0;
+    passing_write_off = 0;
+    passing_behind = 0;
+    youngest_serial.delete();
+    tested_serial.delete();
     wb_raw = 0;
     clear_words.delete();
     flushes_taken = 0;
@@ -1109,10 +1150,11 @@
   endfunction
 
   function automatic void macro_quad_accepted(logic [7:0] x, logic [7:0] y, logic [3:0] coverage, bit write,
-                                              logic [3:0] passed);
+                                              logic [3:0] passed, int serial);
     int key;
     int waiting;
     int bank;
+    int position;
     macro_quiet = 1'b0;
     key = int'({y[2], x[2]}) * 256 + int'({y[7:4], x[7:4]});
     hiz_s1_waiting.push_back('{cycle, key});
@@ -1129,6 +1171,29 @@
       if (write && passed != 4'd0) begin
         bank_writers[bank]++;
       end
+
+      // An older quad on this x, y that is not yet known to be tested may still wait for its line.
+      position = int'({y, x});
+      if (passed == coverage && write) begin
+        passing_write_on++;
+      end
+      if (passed == coverage && !write) begin
+        passing_write_off++;
+        if (youngest_serial.exists(position)
+            && (!tested_serial.exists(position) || tested_serial[position] < youngest_serial[position])) begin
+          passing_behind++;
+        end
+      end
+      youngest_serial[position] = serial;
+    end
+  endfunction
+
+  // Quads on one x, y are tested in acceptance order, so a dispatch shows that every older one was tested.
+  function automatic void macro_quad_dispatched(logic [7:0] x, logic [7:0] y, int serial);
+    int position;
+    position = int'({y, x});
+    if (!tested_serial.exists(position) || tested_serial[position] < serial) begin
+      tested_serial[position] = serial;
     end
   endfunction
 
@@ -1626,6 +1691,8 @@
     int words;
     int most;
     int least;
+    int skipped_most;
+    int skipped_least;
     int entries;
     hiz_resolve(cycle);
     if (fill_active) begin
@@ -1641,16 +1708,23 @@
                                   bank_writers[b]));
       end
     end
-    // Every covered quad reads its bank once, unless the HiZ test rejects it or lets it skip the cache.
-    most = covered_quads - int'(rejected - rejected_seen);
-    least = write_off_quads == 0 ? most : most - int'(trivial - trivial_seen);
-    if (write_off_quads == covered_quads) begin
-      most = least;
+    // Every covered quad reads its bank once, unless the HiZ test rejects it or lets it skip the cache. Only a
+    // trivially accepted quad with depth write off skips, and only when no older quad on its x, y waits for its
+    // line. A trivially accepted quad passes every covered pixel, which bounds both counts.
+    skipped_most = int'(trivial - trivial_seen);
+    if (skipped_most > passing_write_off) begin
+      skipped_most = passing_write_off;
+    end
+    skipped_least = int'(trivial - trivial_seen) - passing_write_on - passing_behind;
+    if (skipped_least < 0) begin
+      skipped_least = 0;
     end
+    most = covered_quads - int'(rejected - rejected_seen) - skipped_least;
+    least = covered_quads - int'(rejected - rejected_seen) - skipped_most;
     if (pipe_reads < least || pipe_reads > most) begin
-      macro_violation($sformatf("%0d bank reads by quads, expected %0d to %0d for %0d covered quads (%0d with depth write off), %0d rejected and %0d trivially accepted",
-                                pipe_reads, least, most, covered_quads, write_off_quads, rejected - rejected_seen,
-                                trivial - trivial_seen));
+      macro_violation($sformatf("%0d bank reads by quads, expected %0d to %0d for %0d covered quads (%0d with depth write off, %0d passing with write on, %0d with write off, %0d of them behind an untested quad), %0d rejected and %0d trivially accepted",
+                                pipe_reads, least, most, covered_quads, write_off_quads, passing_write_on,
+                                passing_write_off, passing_behind, rejected - rejected_seen, trivial - trivial_seen));
     end
     rejected_seen = rejected;
     trivial_seen = trivial;
@@ -2327,6 +2401,9 @@
         decode_tile(beats, stored);
         model_tile(t, wanted);
         for (int p = 0; p < TILE_PIXELS; p++) begin
+          if (pixel_undefined[t * TILE_PIXELS + p]) begin
+            wanted[p] = stored[p];
+          end
           if (stored[p] !== wanted[p]) begin
             if (bad < 8) begin
               fail($sformatf("L2 tile %0d pixel %0d holds %h, the model %h", t, p, stored[p], wanted[p]));
@@ -2944,6 +3021,66 @@
       victim_eligible();
       victim_s3_hit();
       refill_during_write_back();
+      malformed_tiles();
+    endtask
+
+    // Two tiles in L2 that are not well formed: a raw one with a pixel above 1.0 in its second half, and a
+    // compressed one whose first group decodes above 1.0. Their depths are undefined once filled, but a quad
+    // makes each dirty and the flush must write both back well formed. The quad on the compressed tile keeps
+    // its first group within one delta range, so that the group can be written back compressed.
+    task automatic malformed_tiles();
+      int          tiles [$];
+      logic [31:0] written [2];
+      string       form [2];
+
+      start_section("malformed_tiles");
+      written = '{32'h3E80_0000, 32'h3F7F_FFF8};
+      form = '{"raw", "compressed"};
+      command(CMD_INVALIDATE);
+      set_tiles(tiles, 9, 10, 120, 1);
+      foreach (tiles[i]) begin
+        tile_depths_t pixels;
+        tile_beats_t  beats;
+        bit           compressed;
+        for (int p = 0; p < TILE_PIXELS; p++) begin
+          pixels[p] = i == 0 ? 32'h3E00_0000 + 32'(p) * 32'h0004_0000 : 32'h3F00_0000 + 32'(p) * 32'h0000_0100;
+        end
+        if (i == 0) begin
+          pixels[40] = 32'h3F90_0000;
+        end else begin
+          pixels[0:7] = '{32'h3F7F_FFF6, 32'h3F7F_FFF9, 32'h3F7F_FFFB, 32'h3F7F_FFFF, 32'h3F7F_FFF6, 32'h3F80_0FF5,
+                          32'h3F7F_FFF7, 32'h3F7F_FFF8};
+        end
+        encode_tile(pixels, compressed, beats);
+        if (compressed != (i == 1) || tile_fault(beats, pixels) < 0) begin
+          fail($sformatf("bench: tile %0d is not the malformed %s tile intended", tiles[i], form[i]));
+        end
+        l2.put_tile(l2.active_surface, tiles[i], beats);
+        model_from_l2(tiles[i]);
+      end
+
+      set_control(FUNC_ALWAYS, 1'b1, 1'b1);
+      foreach (tiles[i]) begin
+        send_flat(tiles[i], 0, written[i], 4'b0001);
+      end
+      quiet();
+      command(CMD_FLUSH);
+      foreach (tiles[i]) begin
+        tile_beats_t  beats;
+        tile_depths_t pixels;
+        int           fault;
+        if (l2.writes_of_tile[tiles[i]] == 0) begin
+          fail($sformatf("dirty tile %0d was not written back by the flush", tiles[i]));
+        end
+        l2.get_tile(l2.active_surface, tiles[i], beats);
+        decode_tile(beats, pixels);
+        fault = tile_fault(beats, pixels);
+        if (fault >= 0) begin
+          fail($sformatf("tile %0d, %s and not well formed in L2, written back %s and still not well formed at pixel %0d (%h)",
+                         tiles[i], form[i], form[beats[0][31]], fault, pixels[fault]));
+        end
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
     endtask
 
     // PSEUDO-LRU MODEL
@@ -3432,11 +3569,164 @@
       l2_defaults();
     endtask
 
+    // ALWAYS needs no bounds, so a quad on the word of a quad parked for its fill is still trivially accepted.
+    // Between the two come quads with no coverage on other tiles, or idle edges.
+    task automatic parked_trivial();
+      int gaps [3];
+
+      start_section("parked_trivial");
+      set_control(FUNC_ALWAYS, 1'b1, 1'b1);
+      gaps = '{0, 5, 34};
+      for (int k = 0; k < 6; k++) begin
+        int    tile;
+        int    fills_before;
+        int    rejected_before;
+        int    trivial_before;
+        int    rejected;
+        int    trivial;
+        int    taken;
+        string between;
+        quad_t first;
+        quad_t second;
+        tile = tile_in_set(k, 220);
+        first = make_quad(tile, 6, 32'h3E00_0000, 32'h3E00_0100, 32'h3E00_0200, 32'h3E00_0300, 4'b1111);
+        second = make_quad(tile, 6, 32'h3F00_0000, 32'h3F00_0100, 32'h3F00_0200, 32'h3F00_0300,
+                           k % 2 == 0 ? 4'b0110 : 4'b1111);
+        fills_before = l2.reads_of_tile[tile];
+        read_counter(REG_QUADS_REJECTED, rejected_before);
+        read_counter(REG_QUADS_TRIVIAL, trivial_before);
+        taken = model_quads_in;
+        send(first);
+        if (k < 3) begin
+          between = "quads without coverage";
+          for (int i = 0; i < gaps[k]; i++) begin
+            send_flat(tile_in_set(8 + i % 8, 220 + i / 8), i % 16, 32'h3D00_0000, 4'b0000);
+          end
+        end else begin
+          between = "idle edges";
+          wait (model_quads_in != taken);
+          cycles(gaps[k - 3]);
+        end
+        send(second);
+        quiet();
+        read_counter(REG_QUADS_REJECTED, rejected);
+        read_counter(REG_QUADS_TRIVIAL, trivial);
+        if (l2.reads_of_tile[tile] != fills_before + 1) begin
+          fail($sformatf("bench: tile %0d was read %0d times for the parked quad, not once", tile,
+                         l2.reads_of_tile[tile] - fills_before));
+        end
+        if (rejected != rejected_before || trivial - trivial_before != 2) begin
+          fail($sformatf("ALWAYS behind a parked quad, %0d %s between: rejected %0d trivial %0d, expected 0 2",
+                         gaps[k % 3], between, rejected - rejected_before, trivial - trivial_before));
+        end
+        note($sformatf("second quad accepted %0d edges after the first", accept_cycle_of[int'(second.prim)]
+                       - accept_cycle_of[int'(first.prim)]));
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+    endtask
+
+    // A quad waits for a victim while the four lines of its set fill, so no fill of its own tile is in progress
+    // and the counters are exact for later quads on its x, y. Such quads keep their verdicts on the stored
+    // bounds. A reject leaves at once, and a trivial accept parks and leaves after the waiting quad with its full
+    // coverage, also with depth write off.
+    task automatic victim_wait_verdicts();
+      logic [31:0] low;
+      logic [31:0] high;
+      logic [31:0] least;
+
+      start_section("victim_wait_verdicts");
+      low = 32'h3E80_0000;
+      high = 32'h3F40_0000;
+      least = 32'h3E00_0000;
+
+      // Stored bounds on sets 13 and 14, and no line cached
+      set_clear_depth(DEPTH_HALF);
+      command(CMD_CLEAR);
+      for (int set = 13; set <= 14; set++) begin
+        for (int way = 0; way < 4; way++) begin
+          send_flat(tile_in_set(set, 31 + way), 0, low, 4'b0001);
+        end
+      end
+      quiet();
+      command(CMD_FLUSH);
+      command(CMD_INVALIDATE);
+
+      for (int round = 0; round < 2; round++) begin
+        int    set;
+        int    tile;
+        int    reads_before;
+        int    taken;
+        int    rejected_before;
+        int    trivial_before;
+        int    rejected;
+        int    trivial;
+        int    want_rejected;
+        int    want_trivial;
+        quad_t quads [$];
+
+        set = 13 + round;
+        tile = tile_in_set(set, 30);
+        set_control(FUNC_LESS, round == 0, 1'b1);
+        read_counter(REG_QUADS_REJECTED, rejected_before);
+        read_counter(REG_QUADS_TRIVIAL, trivial_before);
+        reads_before = l2.reads_of_tile[tile];
+
+        // Four fills held, the waiting quad, then a reject and a trivial accept on its x, y
+        for (int way = 0; way < 4; way++) begin
+          quads.push_back(make_quad(tile_in_set(set, 31 + way), 5, low, high, low, high, 4'b0011));
+        end
+        quads.push_back(make_quad(tile, 6, low, high, low, high, 4'b0011));
+        quads.push_back(make_quad(tile, 6, high, high, high, high, 4'b1111));
+        quads.push_back(make_quad(tile, 6, least, least, least, least, 4'b1111));
+        want_rejected = 0;
+        want_trivial = 0;
+        foreach (quads[i]) begin
+          logic [15:0] tmin;
+          logic [15:0] tmax;
+          tile_bounds(tile_of(quads[i].x, quads[i].y), tmin, tmax);
+          case (verdict(FUNC_LESS, 1'b1, quads[i], tmin, tmax))
+            1: want_rejected++;
+            2: want_trivial++;
+            default: ;
+          endcase
+        end
+        l2.r_hold = 1'b1;
+        taken = model_quads_in;
+        for (int i = 0; i < 5; i++) begin
+          send(quads[i]);
+        end
+
+        // Each probe is sent 12 edges after the quad before it, because the counters are exact only for a quad
+        // with no other quad of its tile accepted in the 8 cycles before it.
+        for (int i = 5; i <= 7; i++) begin
+          wait (model_quads_in == taken + i);
+          cycles(12);
+          if (i < 7) begin
+            send(quads[i]);
+          end
+        end
+        if (l2.reads_of_tile[tile] != reads_before) begin
+          fail($sformatf("bench: tile %0d was filled before its probes, so their verdicts are not exact", tile));
+        end
+        l2.r_hold = 1'b0;
+        quiet();
+        read_counter(REG_QUADS_REJECTED, rejected);
+        read_counter(REG_QUADS_TRIVIAL, trivial);
+        if (rejected - rejected_before != want_rejected || trivial - trivial_before != want_trivial) begin
+          fail($sformatf("quads behind a quad waiting for a victim, depth write %0d: rejected %0d trivial %0d, expected %0d %0d",
+                         1 - round, rejected - rejected_before, trivial - trivial_before, want_rejected,
+                         want_trivial));
+        end
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+    endtask
+
     task automatic test_hazards();
       int tiles [$];
       int misses [$];
       int probes [$];
 
+      parked_trivial();
       stale_store_word();
 
       set_tiles(filler_tiles, 12, 15, 0, 3);
@@ -3609,6 +3899,8 @@
         note($sformatf("%0d LESS probes of the raised tile, each right behind a quad that may evict it", 2 * pixel));
         quiet();
       end
+
+      victim_wait_verdicts();
     endtask
 
     // DEPTH FUNCTIONS AND HIZ VERDICTS
@@ -4025,6 +4317,8 @@
       check_counters();
 
       line_bounds();
+      written_bounds();
+      written_code_order();
     endtask
 
     // Verdicts on the bounds of all 64 lines. Each phase gives every line the bounds [low, high] around the
@@ -4101,6 +4395,175 @@
       set_control(FUNC_LESS, 1'b1, 1'b1);
     endtask
 
+    // A cleared line is widened by the depths written to it and by nothing else. The first quad writes the clear
+    // depth on one pixel and fails on another, so the line keeps the clear bounds and probes at the failing depth
+    // are rejected. Each quad comes alone, so the counters are exact.
+    task automatic written_bounds();
+      logic [31:0] clear;
+      logic [31:0] far;
+      int          tiles [$];
+
+      start_section("written_bounds");
+      clear = 32'h3000_0000;
+      far = clear + 32'h0800_0000;
+      set_clear_depth(clear);
+      command(CMD_CLEAR);
+      set_tiles(tiles, 2, 3, 70, 1);
+      foreach (tiles[i]) begin
+        logic [2:0]  func;
+        int          rejected_before;
+        int          trivial_before;
+        int          rejected;
+        int          trivial;
+        int          want_rejected;
+        int          want_trivial;
+        logic [15:0] low;
+        logic [15:0] high;
+        quad_t       quad;
+        int          result;
+        func = i == 0 ? FUNC_EQUAL : FUNC_LEQUAL;
+        set_control(func, 1'b1, 1'b1);
+        read_counter(REG_QUADS_REJECTED, rejected_before);
+        read_counter(REG_QUADS_TRIVIAL, trivial_before);
+        low = floor_code(clear);
+        high = ceil_code(clear);
+        want_rejected = 0;
+        want_trivial = 0;
+        for (int step = 0; step < 4; step++) begin
+          if (step == 0) begin
+            quad = make_quad(tiles[i], 0, clear, far, far, far, 4'b0011);
+          end else begin
+            quad = make_quad(tiles[i], 5 * step, far, far, far, far, 4'b1111);
+          end
+          result = verdict(func, 1'b1, quad, low, high);
+          if (result == 1) begin
+            want_rejected++;
+          end
+          if (result == 2) begin
+            want_trivial++;
+          end
+          send(quad);
+          quiet();
+        end
+        read_counter(REG_QUADS_REJECTED, rejected);
+        read_counter(REG_QUADS_TRIVIAL, trivial);
+        if (rejected - rejected_before != want_rejected || trivial - trivial_before != want_trivial) begin
+          fail($sformatf("func %0d, line at [%h, %h] with only %h written: rejected %0d trivial %0d of 3 probes at %h, expected %0d %0d",
+                         func, low, high, clear, rejected - rejected_before, trivial - trivial_before, far,
+                         want_rejected, want_trivial));
+        end
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+    endtask
+
+    // Depth of a pixel whose ceiling key (code and nonzero-remainder bit) or floor code lies the given value
+    // above 0x6A40. Pixels of one quad get different remainders.
+    function automatic logic [31:0] low_bits_depth(bit ceiling, logic [4:0] value, int pixel);
+      if (ceiling) begin
+        return {1'b0, 16'h6A40 + 16'(value[4:1]), value[0] ? 15'h0155 + 15'(pixel) * 15'h1000 : 15'd0};
+      end
+      return {1'b0, 16'h6A40 + 16'(value), 15'(pixel) * 15'h1000};
+    endfunction
+
+    // One quad writes two pixels whose codes are equal or differ only in low bits, in each of the 12 orders of
+    // two pixel positions, on a cleared line of its own. The line must widen to exactly the larger ceiling code
+    // (first two rounds, clear depth below) or the smaller floor code (last round, clear depth above). Probes go
+    // to the written quad on that bound and one code inside it, so one inside the bound passes where it was set.
+    task automatic written_code_order();
+      logic [4:0] high_value [3][4];
+      logic [4:0] low_value [3][4];
+      int         tiles [$];
+
+      start_section("written_code_order");
+      // Ceiling keys in two rounds, then floor codes
+      high_value = '{'{5'h08, 5'h08, 5'h04, 5'h02}, '{5'h01, 5'h00, 5'h0F, 5'h0A}, '{5'h04, 5'h01, 5'h00, 5'h07}};
+      low_value = '{'{5'h07, 5'h06, 5'h03, 5'h01}, '{5'h00, 5'h00, 5'h0F, 5'h09}, '{5'h03, 5'h00, 5'h00, 5'h07}};
+      set_tiles(tiles, 0, 15, 100, 3);
+      for (int round = 0; round < 3; round++) begin
+        bit          ceiling;
+        logic [15:0] clear_code;
+        logic [31:0] clear;
+        logic [2:0]  func;
+        logic [15:0] low [48];
+        logic [15:0] high [48];
+        int          rejected_before;
+        int          trivial_before;
+        int          rejected;
+        int          trivial;
+        int          want_rejected;
+        int          want_trivial;
+
+        ceiling = round < 2;
+        clear_code = ceiling ? 16'h6A00 : 16'h6A80;
+        clear = {1'b0, clear_code, 15'd0};
+        set_clear_depth(clear);
+        command(CMD_CLEAR);
+
+        // Writes
+        set_control(FUNC_ALWAYS, 1'b1, 1'b1);
+        for (int i = 0; i < 48; i++) begin
+          logic [31:0] depths [4];
+          int          first;
+          int          second;
+          first = (i % 12) / 3;
+          second = (first + 1 + i % 3) % 4;
+          depths = '{clear, clear, clear, clear};
+          depths[first] = low_bits_depth(ceiling, high_value[round][i / 12], first);
+          depths[second] = low_bits_depth(ceiling, low_value[round][i / 12], second);
+          low[i] = clear_code;
+          high[i] = clear_code;
+          foreach (depths[p]) begin
+            if (floor_code(depths[p]) < low[i]) begin
+              low[i] = floor_code(depths[p]);
+            end
+            if (ceil_code(depths[p]) > high[i]) begin
+              high[i] = ceil_code(depths[p]);
+            end
+          end
+          send(make_quad(tiles[i], 5, depths[0], depths[1], depths[2], depths[3], 4'(1 << first) | 4'(1 << second)));
+        end
+        quiet();
+
+        // Probes on the bound, then one code inside it, one tile after another
+        func = ceiling ? FUNC_LESS : FUNC_GREATER;
+        set_control(func, 1'b0, 1'b1);
+        read_counter(REG_QUADS_REJECTED, rejected_before);
+        read_counter(REG_QUADS_TRIVIAL, trivial_before);
+        want_rejected = 0;
+        want_trivial = 0;
+        for (int step = 0; step < 2; step++) begin
+          for (int i = 0; i < 48; i++) begin
+            logic [31:0] depth;
+            quad_t       quad;
+            int          result;
+            if (ceiling) begin
+              depth = {1'b0, high[i] - 16'(step), 15'd0};
+            end else begin
+              depth = {1'b0, low[i], step == 1 ? 15'h7FFF : 15'd0};
+            end
+            quad = make_quad(tiles[i], 5, depth, depth, depth, depth, 4'b1111);
+            result = verdict(func, 1'b1, quad, low[i], high[i]);
+            if (result == 1) begin
+              want_rejected++;
+            end
+            if (result == 2) begin
+              want_trivial++;
+            end
+            send(quad);
+          end
+        end
+        quiet();
+        read_counter(REG_QUADS_REJECTED, rejected);
+        read_counter(REG_QUADS_TRIVIAL, trivial);
+        if (rejected - rejected_before != want_rejected || trivial - trivial_before != want_trivial) begin
+          fail($sformatf("func %0d on lines widened by two pixels %s the clear code %h: rejected %0d trivial %0d, expected %0d %0d",
+                         func, ceiling ? "above" : "below", clear_code, rejected - rejected_before,
+                         trivial - trivial_before, want_rejected, want_trivial));
+        end
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+    endtask
+
     // COMMANDS
     task automatic traffic_then_command(ref int tiles [$], input logic [1:0] code, input int count);
       l2.r_latency_min = 30;
@@ -4248,6 +4711,39 @@
         send_flat(tiles[i], i % 16, 32'h3E80_0000, 4'b0001);
       end
       quiet();
+
+      flushed_clear_depth();
+    endtask
+
+    // A flush writes the pixels still cleared with the clear depth of that moment, and they hold it from then on.
+    // A later CLEAR_DEPTH must not reach them, whether their line was dirty or clean at the flush.
+    task automatic flushed_clear_depth();
+      logic [31:0] first_clear;
+      logic [31:0] second_clear;
+      int          tiles [$];
+
+      start_section("flushed_clear_depth");
+      first_clear = 32'h3F00_0000;
+      second_clear = 32'h3E80_0000;
+      set_clear_depth(first_clear);
+      command(CMD_CLEAR);
+      set_tiles(tiles, 5, 6, 90, 1);
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+      send_flat(tiles[0], 0, first_clear - 32'h1000, 4'b0001);
+      quiet();
+      set_control(FUNC_EQUAL, 1'b0, 1'b1);
+      send_flat(tiles[1], 0, first_clear, 4'b1111);
+      quiet();
+      command(CMD_FLUSH);
+
+      // Only the quads at the flushed depth pass.
+      set_clear_depth(second_clear);
+      foreach (tiles[i]) begin
+        send_flat(tiles[i], 1, first_clear, 4'b1111);
+        send_flat(tiles[i], 2, second_clear, 4'b1111);
+      end
+      quiet();
+      set_control(FUNC_LESS, 1'b1, 1'b1);
     endtask
 
     // BACK-PRESSURE AND AXI ERRORS
diff -ruN a/tb/zrop_tb_pkg.sv b/tb/zrop_tb_pkg.sv
--- a/tb/zrop_tb_pkg.sv
+++ b/tb/zrop_tb_pkg.sv
@@ -207,4 +207,14 @@
     end
   endfunction
 
+  // First pixel that keeps a tile from being well formed, or -1
+  function automatic int tile_fault(tile_beats_t beats, tile_depths_t d);
+    for (int p = 0; p < TILE_PIXELS; p++) begin
+      if (d[p] > DEPTH_ONE || (beats[0][31] && !beats[p / 16][128 * ((p / 8) % 2) + 31])) begin
+        return p;
+      end
+    end
+    return -1;
+  endfunction
+
 endpackage
