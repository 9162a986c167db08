diff -ruN a/tb/zrop_tb.sv b/tb/zrop_tb.sv
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -436,8 +436,14 @@
   bit          port_write [MACROS];
   logic [7:0]  port_addr [MACROS];
 
+  typedef struct {
+    longint accepted;
+    int     key;                                   // HiZ macro * 256 + word
+  } hiz_wait_t;
+
   // Work handed to the unit since the last checkpoint
-  int          hiz_quads [4];                      // accepted quads by HiZ macro
+  hiz_wait_t   hiz_s1_waiting [$];                 // accepted quads before their S1 read, in acceptance order
+  int          interval_quads;
   int          hiz_fills [4];                      // first-half AR bursts by HiZ macro of the tile
   int          hiz_live [int];                     // HiZ words of quads accepted, macro * 256 + word
   longint      bank_waiting [256][$];              // acceptance edges of covered quads by bank, set and word
@@ -457,7 +463,7 @@
   int          pipe_writes [4];
   int          evictions_read;
   int          fills_written;
-  int          hiz_other_reads [4];
+  int          hiz_entry_reads [4];                // HiZ reads that are neither S1 reads, write-backs nor scans
   int          hiz_wb [4];
   int          scan_reads;
   int          scans_done;
@@ -470,12 +476,9 @@
 
   int          covered_quads;
   int          write_off_quads;
-  logic [31:0] rejected_seen;                      // QUADS_REJECTED and QUADS_TRIVIAL at the last checkpoint
+  logic [31:0] rejected_seen;                      // counters at the last checkpoint
   logic [31:0] trivial_seen;
-
-  // Run totals of what the frozen RTL does beyond the rule
-  longint      hiz_extra_reads;
-  longint      reset_sweep_writes;
+  logic [31:0] misses_seen;
 
   // Access trackers
   bit          fill_active;
@@ -1043,14 +1046,15 @@
   // Work and accesses since the last checkpoint
   function automatic void macro_interval_clear();
     for (int m = 0; m < 4; m++) begin
-      hiz_quads[m] = 0;
       hiz_fills[m] = 0;
       bank_writers[m] = 0;
       wb_tiles[m] = 0;
       pipe_writes[m] = 0;
-      hiz_other_reads[m] = 0;
+      hiz_entry_reads[m] = 0;
       hiz_wb[m] = 0;
     end
+    hiz_s1_waiting.delete();
+    interval_quads = 0;
     hiz_live.delete();
     for (int k = 0; k < 256; k++) begin
       bank_waiting[k].delete();
@@ -1087,6 +1091,7 @@
     sweeps_due = 1;
     rejected_seen = '0;
     trivial_seen = '0;
+    misses_seen = '0;
     fill_active = 1'b0;
     evict_active = 1'b0;
     hiz_pending.delete();
@@ -1105,13 +1110,14 @@
 
   function automatic void macro_quad_accepted(logic [7:0] x, logic [7:0] y, logic [3:0] coverage, bit write,
                                               logic [3:0] passed);
-    int hiz;
+    int key;
     int waiting;
     int bank;
     macro_quiet = 1'b0;
-    hiz = int'({y[2], x[2]});
-    hiz_quads[hiz]++;
-    hiz_live[hiz * 256 + int'({y[7:4], x[7:4]})] = 1;
+    key = int'({y[2], x[2]}) * 256 + int'({y[7:4], x[7:4]});
+    hiz_s1_waiting.push_back('{cycle, key});
+    interval_quads++;
+    hiz_live[key] = 1;
     if (coverage != 4'd0) begin
       bank = int'({y[0], x[0]});
       waiting = bank * 64 + int'({y[3:2], x[3:2]}) * 4 + int'({y[1], x[1]});
@@ -1289,8 +1295,9 @@
     end
   endfunction
 
-  // A HiZ read two edges old is a bound write-back read when its write has come, else a flush scan read,
-  // else the S1 or allocation read of a quad's tile.
+  // A HiZ read two edges old is a bound write-back read when its write has come, else a flush scan read, else
+  // the S1 read of the oldest quad still waiting for it, else the entry read of an allocation. Quads leave S1 in
+  // acceptance order and each reads once, so a second read of a waiting quad's word shows as an entry read.
   function automatic void hiz_resolve(longint oldest);
     while (hiz_pending.size() != 0 && hiz_pending[0].edge_seen <= oldest) begin
       hiz_read_t read;
@@ -1300,7 +1307,7 @@
       if (read.write_back) begin
         continue;
       end
-      if (flush_window && !scan_read[key]) begin
+      if (flush_window && scans_done < flushes_taken && !scan_read[key]) begin
         scan_read[key] = 1'b1;
         scan_unwritten[key] = 1'b1;
         scan_reads++;
@@ -1312,8 +1319,11 @@
             scan_read[w] = 1'b0;
           end
         end
+      end else if (hiz_s1_waiting.size() != 0 && hiz_s1_waiting[0].key == key
+                   && hiz_s1_waiting[0].accepted < read.edge_seen) begin
+        void'(hiz_s1_waiting.pop_front());
       end else if (hiz_live.exists(key)) begin
-        hiz_other_reads[read.macro]++;
+        hiz_entry_reads[read.macro]++;
       end else begin
         macro_violation($sformatf("hiz%0d read at word %0d, which no quad, allocation, bound write-back or flush asked for",
                                   read.macro, read.addr));
@@ -1449,8 +1459,9 @@
     end
   endfunction
 
-  // While the core is held in reset the frozen RTL writes the sweep's first word in every cycle, which is
-  // allowed and counted. Every other macro is idle.
+  // Every enable is low at a held edge that follows a held edge. The first held edge still takes the enables
+  // set before the reset acted, and the sweep may write address 0 at the edge at which the reset ends. Where
+  // the bench cannot place the reset to the edge, only the sweep is followed.
   function automatic void macro_reset_edge(bit held);
     bit sweep_write;
     int addr;
@@ -1459,24 +1470,27 @@
     for (int m = 0; m < 4; m++) begin
       sweep_write &= port_enable[HIZ0 + m] && port_write[HIZ0 + m] && int'(port_addr[HIZ0 + m]) == addr;
     end
-    if (sweep_write) begin
-      if (addr == 0 && sweep_next == 1 && sweep_edge == cycle - 1) begin
-        reset_sweep_writes++;
+    if (held) begin
+      for (int m = 0; m < MACROS; m++) begin
+        if (port_enable[m]) begin
+          macro_violation($sformatf("%s enabled at address %h while the core is held in reset", macro_names[m],
+                                    port_addr[m]));
+        end
       end
-      sweep_next = (addr + 1) % 256;
-      sweep_edge = cycle;
-    end
-    for (int m = 0; m < MACROS; m++) begin
-      if (held && port_enable[m] && !(sweep_write && addr == 0 && m < BANK0)) begin
-        macro_violation($sformatf("%s enabled while the core is held in reset", macro_names[m]));
+      sweep_next = 0;
+    end else if (sweep_write) begin
+      if (addr != 0 && (addr != sweep_next || sweep_edge != cycle - 1)) begin
+        macro_violation($sformatf("HiZ sweep wrote address %0d out of order as the core reset ended", addr));
       end
+      sweep_next = addr + 1;
+      sweep_edge = cycle;
     end
     fill_active = 1'b0;
     evict_active = 1'b0;
     hiz_pending.delete();
   endfunction
 
-  // The enables seen at an edge were set by the state after the edge before, so the reset is taken from there.
+  // The enables seen at an edge were set by the state after the edge before, under the reset of both edges.
   function automatic void macro_edge();
     bit maybe_then;
     bit sure_then;
@@ -1488,7 +1502,7 @@
       return;
     end
     if (maybe_then || held_maybe(core_track)) begin
-      macro_reset_edge(sure_then);
+      macro_reset_edge(sure_then && held_sure(core_track));
       return;
     end
 
@@ -1586,8 +1600,6 @@
     sweep_next = 0;
     sweep_edge = 0;
     last_evicted_line = -1;
-    hiz_extra_reads = 0;
-    reset_sweep_writes = 0;
     r_beat_count = 0;
     macro_restart();
     @(negedge clk);
@@ -1609,11 +1621,12 @@
   endfunction
 
   // At an idle point every access asked for since the last one has been made, and nothing more.
-  function automatic void macro_checkpoint(logic [31:0] rejected, logic [31:0] trivial);
+  function automatic void macro_checkpoint(logic [31:0] rejected, logic [31:0] trivial, logic [31:0] misses);
     int evictions;
     int words;
     int most;
     int least;
+    int entries;
     hiz_resolve(cycle);
     if (fill_active) begin
       macro_violation($sformatf("the fill of line %0d left words unwritten", fill_line));
@@ -1680,13 +1693,25 @@
     if (sweeps_done != sweeps_due || sweep_next != 0) begin
       macro_violation($sformatf("%0d HiZ sweeps for %0d core resets and clears", sweeps_done, sweeps_due));
     end
+
+    // One S1 read per accepted quad and one entry read per allocation, nothing more
+    if (hiz_s1_waiting.size() != 0) begin
+      macro_violation($sformatf("%0d of %0d quads never read their HiZ word in S1, the first accepted at edge %0d",
+                                hiz_s1_waiting.size(), interval_quads, hiz_s1_waiting[0].accepted));
+    end
+    entries = 0;
     for (int m = 0; m < 4; m++) begin
-      if (hiz_other_reads[m] < hiz_quads[m] + hiz_fills[m]) begin
-        macro_violation($sformatf("hiz%0d read %0d times for %0d quads and %0d fills", m, hiz_other_reads[m],
-                                  hiz_quads[m], hiz_fills[m]));
+      entries += hiz_entry_reads[m];
+      if (hiz_entry_reads[m] < hiz_fills[m]) begin
+        macro_violation($sformatf("hiz%0d took %0d entry reads for %0d fills of its tiles", m, hiz_entry_reads[m],
+                                  hiz_fills[m]));
       end
-      hiz_extra_reads += hiz_other_reads[m] - hiz_quads[m] - hiz_fills[m];
     end
+    if (entries != int'(misses - misses_seen)) begin
+      macro_violation($sformatf("%0d HiZ reads beyond the S1 reads of %0d quads, for %0d line allocations", entries,
+                                interval_quads, misses - misses_seen));
+    end
+    misses_seen = misses;
     macro_interval_clear();
     macro_quiet = 1'b1;
   endfunction
@@ -2249,13 +2274,18 @@
           && !core_resync_due) begin
         logic [31:0] rejected;
         logic [31:0] trivial;
+        logic [31:0] misses;
         rejected = rejected_seen;
         trivial = trivial_seen;
+        misses = misses_seen;
         if (covered_quads != 0) begin
           ring_read(REG_QUADS_REJECTED, rejected);
           ring_read(REG_QUADS_TRIVIAL, trivial);
         end
-        macro_checkpoint(rejected, trivial);
+        if (interval_quads != 0) begin
+          ring_read(REG_LINE_MISSES, misses);
+        end
+        macro_checkpoint(rejected, trivial, misses);
       end
     endtask
 
@@ -2911,6 +2941,7 @@
       l2_defaults();
 
       victim_order();
+      victim_eligible();
       victim_s3_hit();
       refill_during_write_back();
     endtask
@@ -3013,6 +3044,148 @@
       set_control(FUNC_LESS, 1'b1, 1'b1);
     endtask
 
+    // Victim of a set whose busy ways are not eligible: the pseudo-LRU way, its pair-mate, then the other pair
+    // in the order of its own bit
+    function automatic int plru_victim_eligible(int set, bit [3:0] busy);
+      int first;
+      int other;
+      first = plru_victim(set);
+      if (!busy[first]) begin
+        return first;
+      end
+      if (!busy[first ^ 1]) begin
+        return first ^ 1;
+      end
+      other = 2 * (1 - first / 2) + int'(plru_pair[set][1 - first / 2]);
+      return busy[other] ? other ^ 1 : other;
+    endfunction
+
+    // Read responses are held, so every line that a miss allocates keeps its fill in progress and its parked
+    // quad, and is not eligible. Touches on resident lines then point the tree at such a line before the last
+    // miss of the set. A step is a way to touch, or -1 for a miss.
+    task automatic victim_eligible();
+      int          steps [12][$];
+      logic [31:0] depth;
+
+      start_section("victim_eligible");
+      set_control(FUNC_LESS, 1'b1, 1'b0);
+      command(CMD_INVALIDATE);
+      depth = 32'h3D40_0000;
+
+      // Loaded in way order, every set starts with the tree on way 0.
+      for (int way = 0; way < 4; way++) begin
+        for (int set = 0; set < 12; set++) begin
+          plru_point_away(set, way);
+          send_flat(tile_in_set(set, 200 + way), 0, depth, 4'b0001);
+          depth = depth - 32'd16;
+        end
+      end
+      quiet();
+
+      // The pseudo-LRU way busy with its pair-mate free, for each way
+      for (int way = 0; way < 4; way++) begin
+        int other;
+        other = 2 * (1 - way / 2) + way % 2;
+        steps[way] = '{way ^ 1, other, -1, way ^ 1, other ^ 1, -1};
+      end
+
+      // Both ways of the pair busy, and the other pair's own bit on either of its ways
+      for (int c = 0; c < 4; c++) begin
+        int pair;
+        int preferred;
+        pair = c / 2;
+        preferred = 2 * (1 - pair) + c % 2;
+        steps[4 + c] = '{2 * pair + 1, preferred, -1, preferred, -1, preferred ^ 1, -1};
+      end
+
+      // Three ways busy, so the last way is taken
+      for (int c = 0; c < 4; c++) begin
+        int pair;
+        int preferred;
+        int first;
+        pair = c / 2;
+        preferred = 2 * (1 - pair) + c % 2;
+        first = 2 * pair + 1 - c % 2;
+        steps[8 + c] = '{preferred ^ 1, first ^ 1, -1, -1, preferred ^ 1, -1, preferred ^ 1, -1};
+      end
+
+      for (int set = 0; set < 12; set++) begin
+        int       resident [4];
+        bit [3:0] busy;
+        int       next_tag;
+        int       q;
+        for (int way = 0; way < 4; way++) begin
+          resident[way] = tile_in_set(set, 200 + way);
+        end
+        busy = '0;
+        next_tag = 204;
+        q = 1;
+        l2.r_hold = 1'b1;
+        foreach (steps[set][i]) begin
+          int step;
+          step = steps[set][i];
+          if (step >= 0) begin
+            if (busy[step]) begin
+              fail($sformatf("bench: set %0d step %0d touches busy way %0d", set, i, step));
+            end
+            plru_point_away(set, step);
+            send_flat(resident[step], q, depth, 4'b0001);
+            q = q % 15 + 1;
+            depth = depth - 32'd16;
+            wait_sent();
+            cycles(12);
+          end else begin
+            int victim;
+            int written_before [4];
+            int written;
+            int tile;
+            bit last;
+            last = i == steps[set].size() - 1;
+            victim = plru_victim_eligible(set, busy);
+            if (!last && victim != plru_victim(set)) begin
+              fail($sformatf("bench: set %0d step %0d steers the miss to busy way %0d", set, i, plru_victim(set)));
+            end
+            for (int way = 0; way < 4; way++) begin
+              written_before[way] = l2.writes_of_tile[resident[way]];
+            end
+            tile = tile_in_set(set, next_tag);
+            next_tag++;
+            send_flat(tile, 0, depth, 4'b0001);
+            depth = depth - 32'd16;
+            wait_sent();
+
+            // The victim's dirty tile is written back while the fills wait.
+            written = 0;
+            for (int waited = 0; waited < 400 && written == 0; waited++) begin
+              @(posedge clk);
+              for (int way = 0; way < 4; way++) begin
+                written += l2.writes_of_tile[resident[way]] - written_before[way];
+              end
+            end
+            cycles(20);
+            for (int way = 0; way < 4; way++) begin
+              written = l2.writes_of_tile[resident[way]] - written_before[way];
+              if (written != (way == victim ? 1 : 0)) begin
+                fail($sformatf("set %0d step %0d, busy ways %b, root %0d, pair bits %0d%0d: tile %0d in way %0d written back %0d times, the victim is way %0d",
+                               set, i, busy, plru_root[set], plru_pair[set][1], plru_pair[set][0], resident[way], way,
+                               written, victim));
+              end
+            end
+            if (last_evicted_line != set * 4 + victim) begin
+              fail($sformatf("set %0d: the banks were last read out for line %0d, not for line %0d of way %0d", set,
+                             last_evicted_line, set * 4 + victim, victim));
+            end
+            resident[victim] = tile;
+            busy[victim] = 1'b1;
+            plru_point_away(set, victim);
+          end
+        end
+        l2.r_hold = 1'b0;
+        quiet();
+      end
+      set_control(FUNC_LESS, 1'b1, 1'b1);
+    endtask
+
     // A miss picks its victim in the cycle in which a quad in S3 hits the pseudo-LRU way of the same set. That
     // quad is counted against the way as it leaves S3, so the miss must take another way and the hit's tile must
     // stay cached. With one quad between them the hit is in S3 in the victim choice cycle itself. With none it
@@ -4906,8 +5079,6 @@
       errors += l2.errors;
       note($sformatf("%0d quads in, %0d dispatched, %0d fills, %0d write-backs, %0d cycles", model_quads_in,
                      model_quads_out, l2.fills, l2.writebacks, cycle));
-      note($sformatf("HiZ reads beyond one per quad and one per fill %0d, sweep writes of word 0 repeated in reset %0d",
-                     hiz_extra_reads, reset_sweep_writes));
       if (errors == 0) begin
         $display("BENCH PASS");
       end else begin
