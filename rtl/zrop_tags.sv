// Tags and line state of the 64-line depth cache.
module zrop_tags (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // S1 COMPARE AND S2 LINE BOUNDS
  input  logic [11:0]  r0_tile,
  input  logic         s1_load,
  input  logic         s2_load,
  output logic         r2_line_hit,     // ready line hit in S1 and S2
  output logic [5:0]   r2_line,
  output logic [15:0]  r2_line_min,
  output logic [15:0]  r2_line_max,

  // S3 COMPARE
  input  logic [11:0]  r2_tile,
  output logic         s3_hit,
  output logic [5:0]   s3_line,
  output logic         s3_ready,
  input  logic         touch_valid,     // S3 sent a hit on to its line
  input  logic [5:0]   touch_line,

  // S5 FAST-CLEAR FLAG
  input  logic [5:0]   fc_line,
  input  logic [3:0]   fc_quad,
  output logic         fc_flag,

  // S6 AND S7 LINE UPDATES
  input  logic [5:0]   s6_line,
  output logic [15:0]  s6_line_min,
  output logic [15:0]  s6_line_max,
  input  logic         s7_write,        // sets dirty, clears the quad's flag and widens the bounds
  input  logic [5:0]   s7_line,
  input  logic [3:0]   s7_quad,
  input  logic [15:0]  s7_min,
  input  logic [15:0]  s7_max,

  // VICTIM CHOICE
  input  logic [3:0]   alloc_set,
  output logic [3:0]   set_valid,
  output logic [3:0]   set_filling,
  output logic [1:0]   set_lru_way,
  input  logic         commit_valid,
  input  logic [5:0]   commit_line,
  input  logic [7:0]   commit_tag,

  // LINE READ FOR EVICTION AND FLUSH
  input  logic [5:0]   read_line,
  output logic         read_valid,
  output logic         read_dirty,
  output logic [7:0]   read_tag,
  output logic [15:0]  read_fc,
  input  logic         clean_valid,
  input  logic [5:0]   clean_line,

  // FILL COMPLETION
  input  logic         fill_done_valid,
  input  logic [5:0]   fill_done_line,
  input  logic         fill_done_cleared,
  input  logic [31:0]  fill_done_entry,

  input  logic         invalidate_all,
  input  logic [31:0]  clear_entry      // floor and ceiling codes of the clear depth
);

  // LINE STATE
  logic [63:0] line_valid;
  logic [63:0] line_dirty;
  logic [63:0] line_filling;
  logic [7:0]  line_tag [64];
  logic [15:0] line_fc [64];
  logic [63:0] line_cleared;   // filled as a cleared tile, so it may hold cleared pixels
  logic [15:0] line_min [64];
  logic [15:0] line_max [64];
  logic [2:0]  set_plru [16];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 64; l++) begin
      if (rst | invalidate_all) begin
        line_valid[l] <= 1'b0;
        line_dirty[l] <= 1'b0;
        line_filling[l] <= 1'b0;
      end else if (commit_valid & (commit_line == l[5:0])) begin
        line_valid[l] <= 1'b1;
        line_dirty[l] <= 1'b0;
        line_filling[l] <= 1'b1;
      end else if (fill_done_valid & (fill_done_line == l[5:0])) begin
        line_filling[l] <= 1'b0;
      end else if (s7_write & (s7_line == l[5:0])) begin
        line_dirty[l] <= 1'b1;
      end else if (clean_valid & (clean_line == l[5:0])) begin
        line_dirty[l] <= 1'b0;
      end
    end
  end

  // GATED LINE FIELDS
  // Tag, bounds and flags are written through one gate per line and field group. Bounds come
  // from one bus, because a fill completion never meets an S7 update in the same cycle.
  logic [31:0] bounds_bus;
  logic [15:0] s7_quad_mask;

  assign bounds_bus = fill_done_valid ? fill_done_entry : {s7_max, s7_min};
  assign s7_quad_mask = 16'd1 << s7_quad;

  for (genvar l = 0; l < 64; l++) begin : g_line
    logic commit_here;
    logic fill_here;
    logic s7_here;
    logic tag_clk;
    logic state_clk;

    assign commit_here = commit_valid & (commit_line == l);
    assign fill_here = fill_done_valid & (fill_done_line == l);
    assign s7_here = s7_write & (s7_line == l);

    zrop_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (commit_here),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    zrop_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (commit_here | fill_here | s7_here),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    logic [7:0]  tag;
    logic [15:0] fc;
    logic        cleared;
    logic [15:0] bound_min;
    logic [15:0] bound_max;

    always_ff @(posedge tag_clk) begin
      tag <= commit_tag;
    end

    always_ff @(posedge state_clk) begin
      if (commit_here) begin
        fc <= 16'h0000;
        cleared <= 1'b0;
      end else if (fill_here) begin
        fc <= {16{fill_done_cleared}};
        cleared <= fill_done_cleared;
      end else begin
        fc <= fc & ~s7_quad_mask;
      end
      bound_min <= bounds_bus[15:0];
      bound_max <= bounds_bus[31:16];
    end

    assign line_tag[l] = tag;
    assign line_fc[l] = fc;
    assign line_cleared[l] = cleared;
    assign line_min[l] = bound_min;
    assign line_max[l] = bound_max;
  end

  // PSEUDO-LRU PER SET
  // Bit 0 points to the older pair, bits 1 and 2 to the older way of each pair.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (rst) begin
        set_plru[s] <= 3'b000;
      end else if (commit_valid & (commit_line[5:2] == s[3:0])) begin
        set_plru[s][0] <= ~commit_line[1];
        if (commit_line[1]) begin
          set_plru[s][2] <= ~commit_line[0];
        end else begin
          set_plru[s][1] <= ~commit_line[0];
        end
      end else if (touch_valid & (touch_line[5:2] == s[3:0])) begin
        set_plru[s][0] <= ~touch_line[1];
        if (touch_line[1]) begin
          set_plru[s][2] <= ~touch_line[0];
        end else begin
          set_plru[s][1] <= ~touch_line[0];
        end
      end
    end
  end

  // S1 COMPARE
  logic [3:0] r0_set;
  logic [7:0] r0_tag;
  logic [3:0] s1_way_hit;
  logic       s1_hit;
  logic [1:0] s1_way;

  assign r0_set = {r0_tile[7:6], r0_tile[1:0]};
  assign r0_tag = {r0_tile[11:8], r0_tile[5:2]};

  always_comb begin
    s1_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      s1_way_hit[w] = line_valid[{r0_set, w[1:0]}] & (line_tag[{r0_set, w[1:0]}] == r0_tag);
      if (s1_way_hit[w]) begin
        s1_way = w[1:0];
      end
    end
  end

  assign s1_hit = |s1_way_hit;

  logic       r1_hit;
  logic [5:0] r1_line;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      r1_hit <= s1_hit;
      r1_line <= {r0_set, s1_way};
    end
  end

  // A line still filling in S2 gives no bounds, even if its fill completes before S3. The
  // bounds in R2 follow every S7 update of their line, and the update of the current cycle is
  // passed on as well, since a quad held behind the same quad word leaves S3 in that cycle.
  // A line filled as a cleared tile also spans the clear depth as it is now, because its
  // cleared pixels read the register at the time of the compare.
  logic [15:0] held_min;
  logic [15:0] held_max;
  logic        r2_cleared;
  logic        s7_on_r1;
  logic        s7_on_r2;
  logic [15:0] load_min;
  logic [15:0] load_max;
  logic [15:0] s7_min_cleared;
  logic [15:0] s7_max_cleared;
  logic [15:0] clear_min;
  logic [15:0] clear_max;

  assign clear_min = clear_entry[15:0];
  assign clear_max = clear_entry[31:16];
  assign s7_on_r1 = s7_write & (s7_line == r1_line);
  assign s7_on_r2 = s7_write & (s7_line == r2_line);
  assign load_min = s7_on_r1 ? s7_min : line_min[r1_line];
  assign load_max = s7_on_r1 ? s7_max : line_max[r1_line];
  assign s7_min_cleared = (clear_min < s7_min) ? clear_min : s7_min;
  assign s7_max_cleared = (clear_max > s7_max) ? clear_max : s7_max;

  always_ff @(posedge clk) begin
    if (s2_load) begin
      r2_line_hit <= r1_hit & ~line_filling[r1_line];
      r2_line <= r1_line;
      r2_cleared <= line_cleared[r1_line];
      held_min <= (line_cleared[r1_line] & (clear_min < load_min)) ? clear_min : load_min;
      held_max <= (line_cleared[r1_line] & (clear_max > load_max)) ? clear_max : load_max;
    end else if (s7_on_r2) begin
      held_min <= r2_cleared ? s7_min_cleared : s7_min;
      held_max <= r2_cleared ? s7_max_cleared : s7_max;
    end
  end

  assign r2_line_min = s7_on_r2 ? (r2_cleared ? s7_min_cleared : s7_min) : held_min;
  assign r2_line_max = s7_on_r2 ? (r2_cleared ? s7_max_cleared : s7_max) : held_max;

  // S3 COMPARE
  // R2 keeps a copy of its set's four ways, loaded in S2 and kept up to date with every tag
  // change, so the check as the quad leaves S3 sees the tags of that cycle without a lookup.
  logic [3:0] r1_set;
  logic [3:0] r2_set;
  logic [7:0] r2_tag;
  logic [3:0] copy_valid;
  logic [3:0] copy_filling;
  logic [7:0] copy_tag [4];
  logic [3:0] load_valid;
  logic [3:0] load_filling;
  logic [7:0] load_tag [4];
  logic [3:0] keep_valid;
  logic [3:0] keep_filling;
  logic [7:0] keep_tag [4];
  logic [3:0] s3_way_hit;
  logic [1:0] s3_way;

  assign r1_set = r1_line[5:2];
  assign r2_set = {r2_tile[7:6], r2_tile[1:0]};
  assign r2_tag = {r2_tile[11:8], r2_tile[5:2]};

  // Both the set loaded from R1 and the set kept in R2 take this cycle's tag changes; the
  // S2 load picks one at the end, as it is late.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      load_valid[w] = line_valid[{r1_set, w[1:0]}];
      load_filling[w] = line_filling[{r1_set, w[1:0]}] & ~(fill_done_valid & (fill_done_line == {r1_set, w[1:0]}));
      load_tag[w] = line_tag[{r1_set, w[1:0]}];
      if (commit_valid & (commit_line == {r1_set, w[1:0]})) begin
        load_valid[w] = 1'b1;
        load_filling[w] = 1'b1;
        load_tag[w] = commit_tag;
      end
      keep_valid[w] = copy_valid[w];
      keep_filling[w] = copy_filling[w] & ~(fill_done_valid & (fill_done_line == {r2_set, w[1:0]}));
      keep_tag[w] = copy_tag[w];
      if (commit_valid & (commit_line == {r2_set, w[1:0]})) begin
        keep_valid[w] = 1'b1;
        keep_filling[w] = 1'b1;
        keep_tag[w] = commit_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (rst | invalidate_all) begin
        copy_valid[w] <= 1'b0;
        copy_filling[w] <= 1'b0;
      end else begin
        copy_valid[w] <= s2_load ? load_valid[w] : keep_valid[w];
        copy_filling[w] <= s2_load ? load_filling[w] : keep_filling[w];
      end
      copy_tag[w] <= s2_load ? load_tag[w] : keep_tag[w];
    end
  end

  always_comb begin
    s3_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      s3_way_hit[w] = copy_valid[w] & (copy_tag[w] == r2_tag);
      if (s3_way_hit[w]) begin
        s3_way = w[1:0];
      end
    end
  end

  assign s3_hit = |s3_way_hit;
  assign s3_line = {r2_set, s3_way};
  assign s3_ready = ~copy_filling[s3_way];

  // PIPELINE LOOKUPS
  assign fc_flag = line_fc[fc_line][fc_quad];
  assign s6_line_min = line_min[s6_line];
  assign s6_line_max = line_max[s6_line];

  // VICTIM CHOICE AND LINE READ
  logic [2:0] plru_bits;
  assign plru_bits = set_plru[alloc_set];
  assign set_lru_way = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      set_valid[w] = line_valid[{alloc_set, w[1:0]}];
      set_filling[w] = line_filling[{alloc_set, w[1:0]}];
    end
  end

  assign read_valid = line_valid[read_line];
  assign read_dirty = line_dirty[read_line];
  assign read_tag = line_tag[read_line];
  assign read_fc = line_fc[read_line];

  // ASSERTIONS
  // A tile is never given a second line in its set.
  logic [3:0] commit_duplicate;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      commit_duplicate[w] = line_valid[{commit_line[5:2], w[1:0]}] & (line_tag[{commit_line[5:2], w[1:0]}] == commit_tag);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(commit_valid & (|commit_duplicate)));

endmodule
