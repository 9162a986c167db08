// HiZ bound store of 4,096 tiles with its test, entry maintenance and sweep.
module zrop_hiz (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // S1 READ
  input  logic         r0_valid,
  input  logic [11:0]  r0_tile,
  input  logic         s1_load,
  input  logic         s2_load,
  output logic         hiz_block,

  // S3 TEST
  input  logic [11:0]  r2_tile,
  input  logic [15:0]  r2_qmin,
  input  logic [15:0]  r2_qmax,
  input  logic         r2_line_hit,     // tag hit on a ready line seen in S1 and S2
  input  logic [5:0]   r2_line,
  input  logic [15:0]  r2_line_min,
  input  logic [15:0]  r2_line_max,
  input  logic         s3_hit,          // tag check repeated in S3
  input  logic [5:0]   s3_line,
  input  logic         s3_ready,
  input  logic         wb_pending,      // bound write-back of this tile not yet in the store
  input  logic [11:0]  wb_pending_tile,
  output logic         s3_reject,
  output logic         s3_trivial,

  // CONFIGURATION
  input  logic [2:0]   cfg_func,
  input  logic         cfg_hiz_enable,
  input  logic [31:0]  cfg_clear_depth,
  output logic [31:0]  clear_depth,     // clamped
  output logic [31:0]  clear_entry,     // floor and ceiling codes of the clear depth

  // MAINTENANCE PORT
  input  logic         maint_valid,
  output logic         maint_ready,
  input  logic [1:0]   maint_op,        // 0 read word, 1 write entry, 2 write word
  input  logic [11:0]  maint_tile,
  input  logic [127:0] maint_data,
  output logic         maint_rsp_valid,
  output logic [127:0] maint_rsp_data,

  // SWEEP
  input  logic         sweep_clear,
  output logic         sweep_busy
);

  localparam logic [31:0] ENTRY_CLEARED = 32'h0000_FFFF;
  localparam logic [31:0] ENTRY_NO_VERDICT = 32'hFFFF_0000;
  localparam logic [31:0] DEPTH_ONE = 32'h3F80_0000;
  localparam logic [1:0]  OP_READ = 2'd0;
  localparam logic [1:0]  OP_WRITE_WORD = 2'd2;

  // CLEAR DEPTH CODES
  logic [31:0] clear_clamped;
  assign clear_clamped = cfg_clear_depth[31] ? 32'h0 : (cfg_clear_depth > DEPTH_ONE ? DEPTH_ONE : cfg_clear_depth);

  always_ff @(posedge clk) begin
    clear_depth <= clear_clamped;
    clear_entry[15:0] <= clear_clamped[30:15];
    clear_entry[31:16] <= clear_clamped[30:15] + {15'd0, clear_clamped[14:0] != 15'd0};
  end

  // SWEEP STATE
  logic        sweep_active;
  logic [7:0]  sweep_addr;
  logic [31:0] sweep_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_addr <= 8'd0;
      sweep_code <= ENTRY_NO_VERDICT;
    end else if (sweep_clear) begin
      sweep_active <= 1'b1;
      sweep_addr <= 8'd0;
      sweep_code <= ENTRY_CLEARED;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // MAINTENANCE STATE
  typedef enum logic [1:0] {
    M_IDLE,
    M_READ,
    M_CAPTURE,
    M_WRITE
  } maint_state_t;

  maint_state_t maint_state;
  logic [1:0]   op_q;
  logic [11:0]  tile_q;
  logic [127:0] data_q;
  logic [127:0] word_q;
  logic [1:0]   maint_macro;
  logic [7:0]   maint_word;
  logic [1:0]   maint_slot;
  logic [127:0] macro_rdata [4];

  assign maint_ready = (maint_state == M_IDLE) & ~sweep_active;
  assign maint_macro = {tile_q[6], tile_q[0]};
  assign maint_word = {tile_q[11:8], tile_q[5:2]};
  assign maint_slot = {tile_q[7], tile_q[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_state <= M_IDLE;
      maint_rsp_valid <= 1'b0;
    end else begin
      maint_rsp_valid <= 1'b0;
      case (maint_state)
        M_IDLE: begin
          if (maint_valid & maint_ready) begin
            maint_state <= (maint_op == OP_WRITE_WORD) ? M_WRITE : M_READ;
          end
        end
        M_READ: begin
          maint_state <= M_CAPTURE;
        end
        M_CAPTURE: begin
          if (op_q == OP_READ) begin
            maint_state <= M_IDLE;
            maint_rsp_valid <= 1'b1;
          end else begin
            maint_state <= M_WRITE;
          end
        end
        default: begin
          maint_state <= M_IDLE;
          maint_rsp_valid <= 1'b1;
        end
      endcase
    end
  end

  // Request and word registers load rarely, so they sit behind gates.
  logic request_clk;
  logic word_clk;

  zrop_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (maint_valid & maint_ready),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  zrop_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (maint_state == M_CAPTURE),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge request_clk) begin
    op_q <= maint_op;
    tile_q <= maint_tile;
    data_q <= maint_data;
  end

  always_ff @(posedge word_clk) begin
    word_q <= macro_rdata[maint_macro];
  end

  assign maint_rsp_data = word_q;

  // Entry write merges one 32-bit slot into the word read before it. Every slot is written at a
  // constant offset, because a slice at a variable offset elaborates to a negative shift, which the
  // simulator gets wrong on the elaborated netlist.
  logic [127:0] merged_word;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      merged_word[32*s +: 32] = (maint_slot == s[1:0]) ? data_q[31:0] : word_q[32*s +: 32];
    end
  end

  assign hiz_block = (maint_state == M_READ) | (maint_state == M_WRITE) | sweep_active;

  // MACRO PORTS
  logic [1:0] r0_macro;
  logic [7:0] r0_word;

  assign r0_macro = {r0_tile[6], r0_tile[0]};
  assign r0_word = {r0_tile[11:8], r0_tile[5:2]};

  logic         macro_ce [4];
  logic         macro_we [4];
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_wdata [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (sweep_active) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_addr[m] = sweep_addr;
        macro_wdata[m] = {4{sweep_code}};
      end else if ((maint_state == M_READ) & (maint_macro == m[1:0])) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b0;
        macro_addr[m] = maint_word;
        macro_wdata[m] = merged_word;
      end else if ((maint_state == M_WRITE) & (maint_macro == m[1:0])) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_addr[m] = maint_word;
        macro_wdata[m] = (op_q == OP_WRITE_WORD) ? data_q : merged_word;
      end else begin
        macro_ce[m] = r0_valid & ~hiz_block & (r0_macro == m[1:0]);
        macro_we[m] = 1'b0;
        macro_addr[m] = r0_word;
        macro_wdata[m] = merged_word;
      end
    end
  end

  zrop_sram_256x128 hiz0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  zrop_sram_256x128 hiz1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  zrop_sram_256x128 hiz2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  zrop_sram_256x128 hiz3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // S2: STORE WORD REGISTERS
  // The word read for R1 is on the macro output for one cycle only, so a quad held in R1 keeps
  // it in r1_word. A maintenance write of the quad's tile while it waits makes its word stale.
  logic [1:0]   r1_macro;
  logic [11:0]  r1_tile;
  logic         r1_fresh;      // R1 loaded at the last edge, its word on the macro output
  logic [127:0] r1_word;
  logic         r1_stale;
  logic [127:0] r2_word;
  logic         r2_stale;
  logic         writing;

  assign writing = maint_state == M_WRITE;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      r1_macro <= r0_macro;
      r1_tile <= r0_tile;
    end
    if (r1_fresh & ~s2_load) begin
      r1_word <= macro_rdata[r1_macro];
    end
    if (s2_load) begin
      r2_word <= r1_fresh ? macro_rdata[r1_macro] : r1_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_fresh <= 1'b0;
      r1_stale <= 1'b0;
      r2_stale <= 1'b0;
    end else begin
      r1_fresh <= s1_load;
      if (s1_load) begin
        r1_stale <= 1'b0;
      end else if (writing & (tile_q == r1_tile)) begin
        r1_stale <= 1'b1;
      end
      if (s2_load) begin
        r2_stale <= r1_stale | (writing & (tile_q == r1_tile));
      end else if (writing & (tile_q == r2_tile)) begin
        r2_stale <= 1'b1;
      end
    end
  end

  // S3: BOUNDS CHOICE
  // Line bounds count only when S2 and S3 agree on a ready line. Store bounds count only
  // for a tile that missed both times, whose write-back has landed and whose word is current.
  logic [1:0]  r2_slot;
  logic [31:0] store_entry;
  logic        store_cleared;
  logic        use_line;
  logic        use_store;
  logic        bounds_known;

  assign r2_slot = {r2_tile[7], r2_tile[1]};
  assign store_entry = r2_word[32*r2_slot +: 32];
  assign store_cleared = store_entry == ENTRY_CLEARED;
  assign use_line = r2_line_hit & s3_hit & (s3_line == r2_line) & s3_ready;
  assign use_store = ~r2_line_hit & ~s3_hit & ~r2_stale & ~(wb_pending & (wb_pending_tile == r2_tile));
  assign bounds_known = use_line | use_store;

  // S3: COMPARES
  // The three bound sources are compared side by side and the flags chosen after.
  logic [3:0] line_flags;
  logic [3:0] entry_flags;
  logic [3:0] clear_flags;
  logic [3:0] flags;

  function automatic logic [3:0] bound_flags(input logic [15:0] qmin, input logic [15:0] qmax, input logic [15:0] tmin, input logic [15:0] tmax);
    bound_flags = {qmin > tmax, qmin == tmax, qmax < tmin, qmax == tmin};
  endfunction

  assign line_flags = bound_flags(r2_qmin, r2_qmax, r2_line_min, r2_line_max);
  assign entry_flags = bound_flags(r2_qmin, r2_qmax, store_entry[15:0], store_entry[31:16]);
  assign clear_flags = bound_flags(r2_qmin, r2_qmax, clear_entry[15:0], clear_entry[31:16]);
  assign flags = use_line ? line_flags : (store_cleared ? clear_flags : entry_flags);

  // S3: VERDICT
  logic qmin_above;
  logic qmin_equal;
  logic qmax_below;
  logic qmax_equal;
  logic reject;
  logic trivial;

  assign {qmin_above, qmin_equal, qmax_below, qmax_equal} = flags;

  always_comb begin
    reject = 1'b0;
    trivial = 1'b0;
    case (cfg_func)
      3'd1: begin
        reject = qmin_above | qmin_equal;
        trivial = qmax_below;
      end
      3'd2: begin
        reject = qmax_below | qmin_above;
      end
      3'd3: begin
        reject = qmin_above;
        trivial = qmax_below | qmax_equal;
      end
      3'd4: begin
        reject = qmax_below | qmax_equal;
        trivial = qmin_above;
      end
      3'd6: begin
        reject = qmax_below;
        trivial = qmin_above | qmin_equal;
      end
      default: begin
      end
    endcase
  end

  assign s3_reject = cfg_hiz_enable & ((cfg_func == 3'd0) | (bounds_known & reject));
  assign s3_trivial = cfg_hiz_enable & ((cfg_func == 3'd7) | (bounds_known & trivial));

endmodule
