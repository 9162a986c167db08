// In-flight table, S3 hazard check and decision, parking and per-line replay.
module zrop_hazard (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // S3 INPUT
  input  logic         r2_valid,
  input  logic [7:0]   r2_x,
  input  logic [7:0]   r2_y,
  input  logic [127:0] r2_depth,
  input  logic [3:0]   r2_coverage,
  input  logic [15:0]  r2_prim,
  input  logic         s3_hit,
  input  logic [5:0]   s3_line,
  input  logic         s3_ready,
  input  logic         s3_reject,
  input  logic         s3_trivial,
  input  logic         cfg_write,
  input  logic         credit_ok,
  input  logic         s3_block,
  output logic         s3_exit,
  output logic         credit_take,
  output logic         touch_valid,
  output logic [5:0]   touch_line,
  output logic         ev_rejected,
  output logic         ev_trivial,

  // S4 CANDIDATE
  output logic         s4_valid,
  output logic         s4_skip,
  output logic [3:0]   s4_entry,
  output logic [5:0]   s4_line,
  output logic [7:0]   s4_x,
  output logic [7:0]   s4_y,
  output logic [127:0] s4_depth,
  output logic [3:0]   s4_coverage,
  output logic [15:0]  s4_prim,
  input  logic         s4_take,

  // ENTRY RELEASE AND LINE EVENTS
  input  logic         free_valid,
  input  logic [3:0]   free_entry,
  input  logic         ready_valid,
  input  logic [5:0]   ready_line,

  // ALLOCATION
  output logic         miss_valid,
  output logic [11:0]  miss_tile,
  input  logic         miss_take,
  input  logic [3:0]   busy_set,
  output logic [3:0]   busy_ways,
  input  logic         convert_valid,
  input  logic [11:0]  convert_tile,
  input  logic [5:0]   convert_line,

  output logic         empty
);

  localparam int ENTRIES = 16;
  localparam int DATA_BITS = 148;

  // ENTRY STATE
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pipe;     // in RP, R3, R4 or R5
  logic [ENTRIES-1:0] entry_miss;     // waiting for a line
  logic [ENTRIES-1:0] entry_ready;    // its line holds the tile
  logic [5:0]         entry_line [ENTRIES];
  logic [15:0]        entry_key [ENTRIES];
  logic [ENTRIES-1:0] entry_deps [ENTRIES];
  logic [ENTRIES-1:0] entry_older [ENTRIES];
  logic [DATA_BITS-1:0] entry_data [ENTRIES];

  // S3 HAZARD COMPARE
  logic [15:0]        r2_key;
  logic [ENTRIES-1:0] match;
  logic               pipe_match;
  logic               parked_match;

  assign r2_key = {r2_y, r2_x};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_key[i] == r2_key);
    end
  end

  assign pipe_match = |(match & entry_pipe);
  assign parked_match = |(match & ~entry_pipe);

  // FREE ENTRY
  logic       entry_available;
  logic [3:0] alloc_index;

  always_comb begin
    alloc_index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (~entry_valid[i]) begin
        alloc_index = i[3:0];
      end
    end
  end

  assign entry_available = ~&entry_valid;

  // S3 DECISION
  // Every exit needs a free entry, a credit and a free R3, so the hold does not wait for the verdict.
  logic r3_valid;
  logic rp_valid;
  logic r3_free;
  logic hold;
  logic drop;
  logic skip;
  logic go;
  logic park;
  logic allocate;

  assign r3_free = ~r3_valid | (s4_take & ~rp_valid);
  assign hold = pipe_match | ~r3_free | ~entry_available | ~credit_ok | s3_block;
  assign s3_exit = r2_valid & ~hold;

  assign drop = (r2_coverage == 4'd0) | (~parked_match & s3_reject);
  assign skip = ~drop & ~parked_match & s3_trivial & ~cfg_write;
  assign go = ~drop & ~skip & ~parked_match & s3_hit & s3_ready;
  assign park = ~drop & ~skip & ~go;
  assign allocate = s3_exit & (go | park);

  assign credit_take = s3_exit & ~drop;
  // The pseudo-LRU learns of a hit one cycle late, which only ever shifts a victim choice.
  always_ff @(posedge clk) begin
    if (rst) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= allocate & s3_hit;
    end
  end

  always_ff @(posedge clk) begin
    touch_line <= s3_line;
  end
  assign ev_rejected = s3_exit & (r2_coverage != 4'd0) & ~parked_match & s3_reject;
  assign ev_trivial = s3_exit & (r2_coverage != 4'd0) & ~parked_match & ~s3_reject & s3_trivial;

  // REPLAY CHOICE
  // Oldest parked entry whose line is ready and whose older same-word quads have all written.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] replay_onehot;
  logic               rp_free;
  logic               rp_load;
  logic [3:0]         replay_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_valid[i] & ~entry_pipe[i] & ~entry_miss[i] & entry_ready[i] & (entry_deps[i] == '0);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      replay_onehot[i] = eligible[i] & ((eligible & entry_older[i]) == '0);
    end
    replay_index = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (replay_onehot[i]) begin
        replay_index = i[3:0];
      end
    end
  end

  assign rp_free = ~rp_valid | s4_take;
  assign rp_load = rp_free & (|eligible);

  // ENTRY UPDATES
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] converting;
  logic [ENTRIES-1:0] still_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      freeing[i] = free_valid & (free_entry == i[3:0]);
      converting[i] = convert_valid & entry_valid[i] & entry_miss[i] & (entry_key[i][15:10] == convert_tile[11:6]) & (entry_key[i][7:2] == convert_tile[5:0]);
    end
  end

  assign still_valid = entry_valid & ~freeing;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_pipe[i] <= 1'b0;
        entry_miss[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end else if (s3_exit & (alloc_index == i[3:0])) begin
        entry_valid[i] <= ~drop & ~skip;
        entry_pipe[i] <= s3_hit & s3_ready & ~parked_match;
        entry_miss[i] <= ~s3_hit;
        entry_ready[i] <= s3_ready | (ready_valid & (ready_line == s3_line));
      end else begin
        if (freeing[i]) begin
          entry_valid[i] <= 1'b0;
          entry_pipe[i] <= 1'b0;
        end
        if (rp_load & replay_onehot[i]) begin
          entry_pipe[i] <= 1'b1;
        end
        if (converting[i]) begin
          entry_miss[i] <= 1'b0;
          entry_ready[i] <= 1'b0;
        end
        if (ready_valid & (entry_line[i] == ready_line) & ~entry_miss[i]) begin
          entry_ready[i] <= 1'b1;
        end
      end
    end
  end

  // The free entry takes the quad's fields on every exit, so the verdict only sets the valid bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (s3_exit & (alloc_index == i[3:0])) begin
        entry_line[i] <= s3_line;
        entry_deps[i] <= match & still_valid;
        entry_older[i] <= still_valid;
      end else begin
        if (converting[i]) begin
          entry_line[i] <= convert_line;
        end
        entry_deps[i] <= entry_deps[i] & ~freeing;
        entry_older[i] <= entry_older[i] & ~freeing;
      end
    end
  end

  // ENTRY DATA
  // Only parked quads read their data again; the free entry is written through its gate on every exit.
  logic [DATA_BITS-1:0] s3_data;
  assign s3_data = {r2_prim, r2_coverage, r2_depth};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic data_clk;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_exit & (alloc_index == i)),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    logic [DATA_BITS-1:0] stored;

    logic [15:0]          key;

    always_ff @(posedge data_clk) begin
      stored <= s3_data;
      key <= r2_key;
    end

    assign entry_data[i] = stored;
    assign entry_key[i] = key;
  end

  // REPLAY REGISTER
  logic [DATA_BITS-1:0] replay_data;
  logic [15:0]          replay_key;
  logic [5:0]           replay_line;
  logic [3:0]           rp_entry;
  logic [DATA_BITS-1:0] rp_data;
  logic [15:0]          rp_key;
  logic [5:0]           rp_line;

  always_comb begin
    replay_data = '0;
    replay_key = '0;
    replay_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (replay_onehot[i]) begin
        replay_data = replay_data | entry_data[i];
        replay_key = replay_key | entry_key[i];
        replay_line = replay_line | entry_line[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
    end else if (rp_free) begin
      rp_valid <= rp_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rp_load) begin
      rp_entry <= replay_index;
      rp_data <= replay_data;
      rp_key <= replay_key;
      rp_line <= replay_line;
    end
  end

  // R3
  logic                 r3_skip;
  logic [3:0]           r3_entry;
  logic [DATA_BITS-1:0] r3_data;
  logic [15:0]          r3_key;
  logic [5:0]           r3_line;
  logic                 r3_load;

  assign r3_load = s3_exit & (go | skip);

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else if (r3_free) begin
      r3_valid <= r3_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_exit) begin
      r3_skip <= skip;
      r3_entry <= alloc_index;
      r3_data <= s3_data;
      r3_key <= r2_key;
      r3_line <= s3_line;
    end
  end

  // S4 CANDIDATE
  assign s4_valid = rp_valid | r3_valid;
  assign s4_skip = ~rp_valid & r3_skip;
  assign s4_entry = rp_valid ? rp_entry : r3_entry;
  assign s4_line = rp_valid ? rp_line : r3_line;
  assign {s4_y, s4_x} = rp_valid ? rp_key : r3_key;
  assign {s4_prim, s4_coverage, s4_depth} = rp_valid ? rp_data : r3_data;

  // ALLOCATION REQUESTS
  // A rotating pointer picks the next waiting miss, so a tile without a victim does not hold up the others.
  logic [3:0] miss_pointer;
  logic [3:0] miss_index;
  logic       miss_found;

  always_comb begin
    miss_found = 1'b0;
    miss_index = 4'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      logic [3:0] i;
      i = miss_pointer + k[3:0];
      if (entry_valid[i] & entry_miss[i]) begin
        miss_found = 1'b1;
        miss_index = i;
      end
    end
  end

  assign miss_valid = miss_found;
  assign miss_tile = {entry_key[miss_index][15:10], entry_key[miss_index][7:2]};

  // The pointer moves past the taken entry a cycle later; no take comes in that cycle.
  logic       miss_taken;
  logic [3:0] miss_taken_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_pointer <= 4'd0;
      miss_taken <= 1'b0;
    end else begin
      miss_taken <= miss_take;
      if (miss_taken) begin
        miss_pointer <= miss_taken_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      miss_taken_index <= miss_index;
    end
  end

  always_comb begin
    busy_ways = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] & ~entry_miss[i] & (entry_line[i][5:2] == busy_set)) begin
        busy_ways[entry_line[i][1:0]] = 1'b1;
      end
    end
  end

  assign empty = ~|entry_valid & ~r3_valid & ~rp_valid;

endmodule
