// Victim choice, line fills, evictions, L2 write-backs, staging buffers and commands.
module zrop_fill_evict #(
  parameter int COMPRESS_PIXELS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic [39:8]  cfg_base,
  input  logic [31:0]  clear_depth,
  input  logic [31:0]  clear_entry,

  // ALLOCATION
  input  logic         miss_valid,
  input  logic [11:0]  miss_tile,
  output logic         miss_take,
  output logic [3:0]   busy_set,
  input  logic [3:0]   busy_ways,
  output logic         s3_block,
  output logic         convert_valid,
  output logic [11:0]  convert_tile,
  output logic [5:0]   convert_line,

  // TAGS
  output logic [3:0]   alloc_set,
  input  logic [3:0]   set_valid,
  input  logic [3:0]   set_filling,
  input  logic [1:0]   set_lru_way,
  output logic         commit_valid,
  output logic [5:0]   commit_line,
  output logic [7:0]   commit_tag,
  output logic [5:0]   read_line,
  input  logic         read_valid,
  input  logic         read_dirty,
  input  logic [7:0]   read_tag,
  input  logic [15:0]  read_fc,
  output logic         clean_valid,
  output logic [5:0]   clean_line,
  output logic         fill_done_valid,
  output logic [5:0]   fill_done_line,
  output logic         fill_done_cleared,
  output logic [31:0]  fill_done_entry,
  input  logic         s7_write,        // an S7 write holds the tags' bounds bus and makes its line busy
  input  logic [5:0]   s7_line,
  output logic         invalidate_all,

  // HIZ STORE
  output logic         wb_pending,
  output logic [11:0]  wb_pending_tile,
  output logic         maint_valid,
  input  logic         maint_ready,
  output logic [1:0]   maint_op,
  output logic [11:0]  maint_tile,
  output logic [127:0] maint_data,
  input  logic         maint_rsp_valid,
  input  logic [127:0] maint_rsp_data,
  output logic         sweep_clear,
  input  logic         sweep_busy,

  // BANKS
  output logic         hold_req,
  input  logic         hold_grant,
  output logic [3:0]   hold_ce,
  output logic [3:0]   hold_we,
  output logic [31:0]  hold_addr,
  output logic [511:0] hold_wdata,
  input  logic [511:0] bank_rdata,

  // AXI MASTER
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [39:7]  rd_req_addr,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_last,
  input  logic         rd_error,
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [39:7]  wr_req_addr,
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [255:0] wd_data,
  input  logic         wr_done,
  input  logic         wr_error,

  // COMMANDS
  input  logic         cmd_start,
  input  logic [1:0]   cmd_code,
  output logic         cmd_busy,

  // EVENTS
  output logic         ev_miss,
  output logic         ev_eviction,
  output logic         axi_rd_error,
  output logic         axi_wr_error,
  output logic         idle
);

  localparam logic [31:0] ENTRY_CLEARED = 32'h0000_FFFF;
  localparam logic [1:0]  OP_READ = 2'd0;
  localparam logic [1:0]  OP_WRITE_ENTRY = 2'd1;
  localparam logic [1:0]  OP_WRITE_WORD = 2'd2;
  localparam int SLOTS = 8;
  localparam int SLICES = 64 / COMPRESS_PIXELS;
  localparam int SLICE_BITS = COMPRESS_PIXELS * 32;
  localparam logic [3:0] LAST_SLICE = 4'(SLICES - 1);

  // SHARED STATE DECLARATIONS
  typedef enum logic [3:0] {
    F_FREE,
    F_WAIT,
    F_HIZ,
    F_HIZ_WAIT,
    F_READ,
    F_BEATS,
    F_READY,
    F_WRITE,
    F_DONE
  } fill_state_t;

  typedef enum logic [2:0] {
    E_IDLE,
    E_HOLD,
    E_READ,
    E_CAPTURE,
    E_FEED,
    E_WAIT,
    E_FINISH
  } evict_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_EVICT,
    OWNER_FILL
  } owner_t;

  fill_state_t  fill_state [SLOTS];
  logic [11:0]  fill_tile [SLOTS];
  logic [5:0]   fill_line [SLOTS];
  logic [31:0]  fill_entry [SLOTS];
  logic [SLOTS-1:0] fill_cleared;
  logic [SLOTS-1:0] fill_compressed;
  logic [SLOTS-1:0] fill_format_known;
  logic [SLOTS-1:0] fill_second_issued;
  logic [SLOTS-1:0] fill_first_done;
  logic [SLOTS-1:0] fill_second_done;

  evict_state_t evict_state;
  logic [5:0]   evict_line;
  logic [11:0]  evict_tile;
  logic [15:0]  evict_fc;
  logic [2:0]   evict_slot;
  logic         evict_start;
  logic [5:0]   evict_start_line;
  logic [11:0]  evict_start_tile;
  logic [15:0]  evict_start_fc;
  logic         evict_reading;

  logic [SLOTS-1:0] wb_valid;
  logic [SLOTS-1:0] wb_staged;
  logic [SLOTS-1:0] wb_sent;       // issued to AXI, waiting for its B
  logic             write_slot_ready;
  logic [SLOTS-1:0] wb_fits;
  logic [11:0]      wb_tile [SLOTS];
  logic [2:0]       wb_alloc_pointer;
  logic [2:0]       wb_issue_pointer;
  logic [2:0]       wb_retire_pointer;
  logic             wb_slot_free;

  owner_t       owner;

  typedef enum logic [3:0] {
    C_IDLE,
    C_CLEAR,
    C_SWEEP,
    C_INVALIDATE,
    C_WALK,
    C_WALK_DRAIN,
    C_SCAN_READ,
    C_SCAN_WAIT,
    C_SCAN_ENTRY,
    C_SCAN_WRITE,
    C_SCAN_WRITE_WAIT,
    C_SCAN_DRAIN
  } command_state_t;

  command_state_t command_state;

  assign wb_slot_free = ~wb_valid[wb_alloc_pointer];

  // L2 address of a tile slot
  function automatic logic [39:8] tile_address(input logic [39:8] base, input logic [11:0] tile);
    tile_address = base + {20'd0, tile};
  endfunction

  // ALLOCATION
  typedef enum logic [1:0] {
    A_IDLE,
    A_PICK,
    A_COMMIT
  } alloc_state_t;

  alloc_state_t alloc_state;
  logic [11:0]  alloc_tile;
  logic [1:0]   victim_way;
  logic [SLOTS-1:0] fill_free;
  logic         fill_slot_available;
  logic [2:0]   fill_free_index;
  logic [3:0]   evictable;
  logic         victim_found;
  logic [1:0]   victim_pick;
  logic         victim_dirty;
  logic         commit_ok;
  logic         evict_idle;

  always_comb begin
    fill_free_index = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      fill_free[s] = fill_state[s] == F_FREE;
      if (fill_free[s]) begin
        fill_free_index = s[2:0];
      end
    end
  end

  assign fill_slot_available = |fill_free;
  assign evict_idle = evict_state == E_IDLE;

  assign alloc_set = {alloc_tile[7:6], alloc_tile[1:0]};
  assign busy_set = alloc_set;
  assign miss_take = (alloc_state == A_IDLE) & miss_valid & fill_slot_available & (command_state == C_IDLE);

  // A line whose last quad is in S7 is busy until its dirty mark lands with the write.
  logic [3:0] written_ways;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      written_ways[w] = s7_write & (s7_line == {alloc_set, w[1:0]});
    end
  end

  // Prefer an empty way, then the pseudo-LRU way, then any way that can go.
  always_comb begin
    evictable = ~set_filling & ~busy_ways & ~written_ways;
    victim_found = |evictable;
    victim_pick = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (evictable[w]) begin
        victim_pick = w[1:0];
      end
    end
    if (evictable[set_lru_way]) begin
      victim_pick = set_lru_way;
    end
    for (int w = 3; w >= 0; w--) begin
      if (evictable[w] & ~set_valid[w]) begin
        victim_pick = w[1:0];
      end
    end
  end

  // The victim is checked again in the commit cycle, while S3 is held, so that no quad reaches it late.
  assign victim_dirty = read_valid & read_dirty;
  assign commit_ok = ~busy_ways[victim_way] & ~written_ways[victim_way] & ~set_filling[victim_way] & (~victim_dirty | (evict_idle & wb_slot_free));
  assign s3_block = alloc_state == A_COMMIT;
  assign commit_valid = (alloc_state == A_COMMIT) & commit_ok;
  assign commit_line = {alloc_set, victim_way};
  assign commit_tag = {alloc_tile[11:8], alloc_tile[5:2]};
  assign convert_valid = commit_valid;
  assign convert_tile = alloc_tile;
  assign convert_line = commit_line;
  assign ev_miss = commit_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_state <= A_IDLE;
    end else begin
      case (alloc_state)
        A_IDLE: begin
          if (miss_take) begin
            alloc_state <= A_PICK;
          end
        end
        A_PICK: begin
          alloc_state <= victim_found ? A_COMMIT : A_IDLE;
        end
        default: begin
          alloc_state <= A_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      alloc_tile <= miss_tile;
    end
    if (alloc_state == A_PICK) begin
      victim_way <= victim_pick;
    end
  end

  // COMMAND SEQUENCER
  logic [5:0]   walk_line;
  logic [9:0]   scan_word;
  logic [1:0]   scan_slot;
  logic [127:0] scan_data;
  logic         scan_changed;
  logic         clear_job_valid;
  logic [11:0]  clear_job_tile;
  logic         clear_job_take;
  logic         flush_maint_valid;
  logic [1:0]   flush_maint_op;
  logic [11:0]  scan_tile;
  logic         writes_outstanding;
  logic         walk_start;

  assign cmd_busy = command_state != C_IDLE;
  assign invalidate_all = (command_state == C_CLEAR) | (command_state == C_INVALIDATE);
  assign sweep_clear = command_state == C_CLEAR;

  // Word n of the scan is macro n[9:8], address n[7:0]; slot bits come from scan_slot.
  assign scan_tile = {scan_word[7:4], scan_slot[1], scan_word[9], scan_word[3:0], scan_slot[0], scan_word[8]};

  assign walk_start = (command_state == C_WALK) & read_valid & read_dirty & evict_idle & wb_slot_free;
  assign clean_valid = walk_start;
  assign clean_line = walk_line;
  assign read_line = (command_state == C_WALK) ? walk_line : commit_line;

  assign clear_job_valid = (command_state == C_SCAN_ENTRY) & (scan_data[32*scan_slot +: 32] == ENTRY_CLEARED);
  assign clear_job_tile = scan_tile;
  assign flush_maint_valid = (command_state == C_SCAN_READ) | (command_state == C_SCAN_WRITE);
  assign flush_maint_op = (command_state == C_SCAN_WRITE) ? OP_WRITE_WORD : OP_READ;

  logic flush_maint_accept;
  logic flush_maint_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state <= C_IDLE;
      walk_line <= 6'd0;
      scan_word <= 10'd0;
      scan_slot <= 2'd0;
      scan_changed <= 1'b0;
    end else begin
      case (command_state)
        C_IDLE: begin
          walk_line <= 6'd0;
          scan_word <= 10'd0;
          scan_slot <= 2'd0;
          scan_changed <= 1'b0;
          if (cmd_start) begin
            case (cmd_code)
              2'd1: command_state <= C_CLEAR;
              2'd2: command_state <= C_WALK;
              2'd3: command_state <= C_INVALIDATE;
              default: command_state <= C_IDLE;
            endcase
          end
        end
        C_CLEAR: begin
          command_state <= C_SWEEP;
        end
        C_SWEEP: begin
          if (~sweep_busy) begin
            command_state <= C_IDLE;
          end
        end
        C_INVALIDATE: begin
          command_state <= C_IDLE;
        end
        C_WALK: begin
          if (walk_start | ~(read_valid & read_dirty)) begin
            walk_line <= walk_line + 6'd1;
            if (walk_line == 6'd63) begin
              command_state <= C_WALK_DRAIN;
            end
          end
        end
        C_WALK_DRAIN: begin
          if (evict_idle & (wb_valid == '0) & ~writes_outstanding) begin
            command_state <= C_SCAN_READ;
          end
        end
        C_SCAN_READ: begin
          if (flush_maint_accept) begin
            command_state <= C_SCAN_WAIT;
          end
        end
        C_SCAN_WAIT: begin
          if (flush_maint_response) begin
            command_state <= C_SCAN_ENTRY;
            scan_slot <= 2'd0;
            scan_changed <= 1'b0;
          end
        end
        C_SCAN_ENTRY: begin
          if (~clear_job_valid | clear_job_take) begin
            if (clear_job_valid) begin
              scan_changed <= 1'b1;
            end
            scan_slot <= scan_slot + 2'd1;
            if (scan_slot == 2'd3) begin
              if (scan_changed | clear_job_valid) begin
                command_state <= C_SCAN_WRITE;
              end else begin
                scan_word <= scan_word + 10'd1;
                command_state <= (scan_word == 10'd1023) ? C_SCAN_DRAIN : C_SCAN_READ;
              end
            end
          end
        end
        C_SCAN_WRITE: begin
          if (flush_maint_accept) begin
            command_state <= C_SCAN_WRITE_WAIT;
          end
        end
        C_SCAN_WRITE_WAIT: begin
          if (flush_maint_response) begin
            scan_word <= scan_word + 10'd1;
            command_state <= (scan_word == 10'd1023) ? C_SCAN_DRAIN : C_SCAN_READ;
          end
        end
        default: begin
          if ((wb_valid == '0) & ~writes_outstanding) begin
            command_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Cleared entries of the scanned word take the clear depth's codes once their tile is in L2.
  always_ff @(posedge clk) begin
    if ((command_state == C_SCAN_WAIT) & flush_maint_response) begin
      scan_data <= maint_rsp_data;
    end else if ((command_state == C_SCAN_ENTRY) & clear_job_valid & clear_job_take) begin
      // Constant slot offsets only, as in the HiZ entry merge
      for (int s = 0; s < 4; s++) begin
        if (scan_slot == s[1:0]) begin
          scan_data[32*s +: 32] <= clear_entry;
        end
      end
    end
  end

  // EVICTION ENGINE
  logic [1:0]   evict_read_count;
  logic         capture_valid;
  logic [1:0]   capture_quarter;
  logic [127:0] tile_quad [16];
  logic [1:0]   window_index;
  logic [511:0] window;
  logic [15:0]  window_fc;
  logic [511:0] window_pixels;
  logic [255:0] raw_beat;
  logic [3:0]   feed_count;
  logic         tile_fits_q;
  logic [15:0]  tile_min_q;
  logic [15:0]  tile_max_q;
  logic         hiz_written;
  logic         hiz_requested;
  logic [3:0]   raw_count;
  logic         raw_write;
  logic         evict_maint_valid;
  logic         evict_maint_accept;
  logic         evict_maint_response;
  logic         comp_in_valid;
  logic         comp_in_first;
  logic [SLICE_BITS-1:0] comp_in_pixels;
  logic         comp_beat_valid;
  logic [1:0]   comp_beat_index;
  logic [255:0] comp_beat_data;
  logic         comp_tile_done;
  logic         comp_tile_fits;
  logic [15:0]  comp_tile_min;
  logic [15:0]  comp_tile_max;
  logic         evict_finished;

  // Start from a miss commit or from the flush walk.
  assign evict_start = (commit_valid & victim_dirty) | walk_start;
  assign evict_start_line = (command_state == C_WALK) ? walk_line : commit_line;
  assign evict_start_tile = {read_tag[7:4], evict_start_line[5:4], read_tag[3:0], evict_start_line[3:2]};
  assign evict_start_fc = read_fc;
  assign ev_eviction = evict_start;

  // Banks are read while held, and the last capture lands one cycle after the last read.
  assign evict_reading = (evict_state == E_HOLD) | (evict_state == E_READ) | (evict_state == E_CAPTURE);
  assign evict_finished = (evict_state == E_FINISH) & hiz_written & (tile_fits_q | (raw_count == 4'd8));

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_state <= E_IDLE;
    end else begin
      case (evict_state)
        E_IDLE: begin
          if (evict_start) begin
            evict_state <= E_HOLD;
          end
        end
        E_HOLD: begin
          if ((owner == OWNER_EVICT) & hold_grant) begin
            evict_state <= E_READ;
          end
        end
        E_READ: begin
          if (evict_read_count == 2'd3) begin
            evict_state <= E_CAPTURE;
          end
        end
        E_CAPTURE: begin
          evict_state <= E_FEED;
        end
        E_FEED: begin
          if (feed_count == LAST_SLICE) begin
            evict_state <= E_WAIT;
          end
        end
        E_WAIT: begin
          if (comp_tile_done) begin
            evict_state <= E_FINISH;
          end
        end
        default: begin
          if (evict_finished) begin
            evict_state <= E_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_line <= evict_start_line;
      evict_tile <= evict_start_tile;
      evict_fc <= evict_start_fc;
      evict_slot <= wb_alloc_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_state == E_IDLE) begin
      evict_read_count <= 2'd0;
      feed_count <= 4'd0;
      raw_count <= 4'd0;
    end else begin
      if (evict_state == E_READ) begin
        evict_read_count <= evict_read_count + 2'd1;
      end
      if (evict_state == E_FEED) begin
        feed_count <= feed_count + 4'd1;
      end
      if (raw_write) begin
        raw_count <= raw_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= evict_state == E_READ;
    end
  end

  always_ff @(posedge clk) begin
    capture_quarter <= evict_read_count;
  end

  // TILE BUFFER
  // Read k returns quads {k[1], b[1], k[0], b[0]} from banks b = 0 to 3; one gate per read.
  for (genvar k = 0; k < 4; k++) begin : g_quarter
    logic quarter_clk;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid & (capture_quarter == k)),
      .test_enable (scan_en),
      .gclk        (quarter_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int QUAD = (k / 2) * 8 + (b / 2) * 4 + (k % 2) * 2 + (b % 2);

      logic [127:0] stored;

      always_ff @(posedge quarter_clk) begin
        stored <= bank_rdata[128*b +: 128];
      end

      assign tile_quad[QUAD] = stored;
    end
  end

  // The buffer is read through a window of four quads (two groups): a slice of the compressor
  // or a raw beat. Cleared pixels (a flagged quad, or bit 31 set) leave as the clear depth.
  assign window_index = (evict_state == E_FEED) ? ((COMPRESS_PIXELS == 16) ? feed_count[1:0] : feed_count[2:1]) : raw_count[2:1];
  assign window = {tile_quad[4*window_index + 3], tile_quad[4*window_index + 2], tile_quad[4*window_index + 1], tile_quad[4*window_index]};
  assign window_fc = evict_fc >> {window_index, 2'b00};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        window_pixels[128*k + 32*i +: 32] = (window_fc[k] | window[128*k + 32*i + 31]) ? clear_depth : window[128*k + 32*i +: 32];
      end
    end
  end

  assign raw_beat = raw_count[0] ? window_pixels[511:256] : window_pixels[255:0];

  assign comp_in_valid = evict_state == E_FEED;
  assign comp_in_first = feed_count == 4'd0;

  if (COMPRESS_PIXELS == 16) begin : g_slice_rows
    assign comp_in_pixels = window_pixels;
  end else begin : g_slice_groups
    assign comp_in_pixels = feed_count[0] ? window_pixels[511:256] : window_pixels[255:0];
  end

  zrop_compress #(
    .COMPRESS_PIXELS (COMPRESS_PIXELS)
  ) u_compress (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (comp_in_valid),
    .in_first      (comp_in_first),
    .in_pixels     (comp_in_pixels),
    .beat_valid    (comp_beat_valid),
    .beat_index    (comp_beat_index),
    .beat_data     (comp_beat_data),
    .tile_done     (comp_tile_done),
    .tile_fits     (comp_tile_fits),
    .tile_min_code (comp_tile_min),
    .tile_max_code (comp_tile_max)
  );

  always_ff @(posedge clk) begin
    if (comp_tile_done & (evict_state == E_WAIT)) begin
      tile_fits_q <= comp_tile_fits;
      tile_min_q <= comp_tile_min;
      tile_max_q <= comp_tile_max;
    end
  end

  // HiZ entry of the evicted tile; the tile gets no verdict until it lands.
  assign evict_maint_valid = (evict_state == E_FINISH) & ~hiz_requested;

  always_ff @(posedge clk) begin
    if (evict_state != E_FINISH) begin
      hiz_requested <= 1'b0;
      hiz_written <= 1'b0;
    end else begin
      if (evict_maint_accept) begin
        hiz_requested <= 1'b1;
      end
      if (evict_maint_response) begin
        hiz_written <= 1'b1;
      end
    end
  end

  assign wb_pending = evict_state != E_IDLE;
  assign wb_pending_tile = evict_tile;

  // WRITE-BACK SLOTS AND L2 WRITES
  typedef enum logic [1:0] {
    W_IDLE,
    W_ADDRESS,
    W_DATA
  } write_state_t;

  write_state_t write_state;
  logic         write_clear;       // burst of a clear tile, not of a slot
  logic [2:0]   write_slot;
  logic         write_half;
  logic [11:0]  write_tile;
  logic [2:0]   write_beat;        // beats requested from the staging buffer
  logic [2:0]   write_sent;        // beats handed to the AXI master
  logic         write_held;        // staging output holds a beat not yet sent
  logic         write_read;
  logic         write_last_burst;
  logic [15:0]  response_retire;   // per outstanding burst: its B retires a slot
  logic [4:0]   response_count;
  logic         response_push;
  logic         stage_write_wants;
  logic         retire;            // B of a slot's last burst

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        wb_valid[s] <= 1'b0;
        wb_staged[s] <= 1'b0;
        wb_sent[s] <= 1'b0;
      end else begin
        if (evict_start & (wb_alloc_pointer == s[2:0])) begin
          wb_valid[s] <= 1'b1;
          wb_staged[s] <= 1'b0;
          wb_sent[s] <= 1'b0;
        end
        if (evict_finished & (evict_slot == s[2:0])) begin
          wb_staged[s] <= 1'b1;
        end
        if ((write_state == W_IDLE) & write_slot_ready & (wb_issue_pointer == s[2:0])) begin
          wb_sent[s] <= 1'b1;
        end
        if (retire & (wb_retire_pointer == s[2:0])) begin
          wb_valid[s] <= 1'b0;
          wb_staged[s] <= 1'b0;
          wb_sent[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      wb_tile[wb_alloc_pointer] <= evict_start_tile;
    end
    if (evict_finished) begin
      wb_fits[evict_slot] <= tile_fits_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_alloc_pointer <= 3'd0;
      wb_retire_pointer <= 3'd0;
    end else begin
      if (evict_start) begin
        wb_alloc_pointer <= wb_alloc_pointer + 3'd1;
      end
      if (retire) begin
        wb_retire_pointer <= wb_retire_pointer + 3'd1;
      end
    end
  end

  // Staged slots go out in order, then clear tiles of a flush.
  // With all eight slots sent and no B back, the issue pointer wraps onto a slot that is still valid
  // and staged, so a slot that has been sent is never sent again.
  assign write_slot_ready = wb_valid[wb_issue_pointer] & wb_staged[wb_issue_pointer] & ~wb_sent[wb_issue_pointer];
  assign clear_job_take = (write_state == W_IDLE) & ~write_slot_ready & clear_job_valid;

  assign wr_req_valid = write_state == W_ADDRESS;
  assign wr_req_addr = {tile_address(cfg_base, write_tile), write_half};
  assign response_push = wr_req_valid & wr_req_ready;
  assign write_last_burst = write_clear | wb_fits[write_slot] | write_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= W_IDLE;
      wb_issue_pointer <= 3'd0;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (write_slot_ready | clear_job_take) begin
            write_state <= W_ADDRESS;
          end
        end
        W_ADDRESS: begin
          if (wr_req_ready) begin
            write_state <= W_DATA;
          end
        end
        default: begin
          if (wd_valid & wd_ready & (write_sent == 3'd3)) begin
            if (write_last_burst) begin
              write_state <= W_IDLE;
              if (~write_clear) begin
                wb_issue_pointer <= wb_issue_pointer + 3'd1;
              end
            end else begin
              write_state <= W_ADDRESS;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((write_state == W_IDLE) & write_slot_ready) begin
      write_clear <= 1'b0;
      write_slot <= wb_issue_pointer;
      write_tile <= wb_tile[wb_issue_pointer];
      write_half <= 1'b0;
    end else if (clear_job_take) begin
      write_clear <= 1'b1;
      write_tile <= clear_job_tile;
      write_half <= 1'b0;
    end else if ((write_state == W_DATA) & wd_valid & wd_ready & (write_sent == 3'd3) & ~write_last_burst) begin
      write_half <= 1'b1;
    end
  end

  // W beats come from the staging buffer's output, which holds until the next read.
  logic [255:0] clear_beat;
  assign clear_beat = {96'd0, 1'b1, clear_depth[30:0], 96'd0, 1'b1, clear_depth[30:0]};

  assign stage_write_wants = (write_state == W_DATA) & ~write_clear & (write_beat != 3'd4) & (~write_held | wd_ready);
  assign wd_valid = (write_state == W_DATA) & (write_clear | write_held);

  logic [255:0] stage_evict_rdata;
  assign wd_data = write_clear ? clear_beat : stage_evict_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_held <= 1'b0;
    end else if (write_read) begin
      write_held <= 1'b1;
    end else if (wd_valid & wd_ready) begin
      write_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_state != W_DATA) begin
      write_beat <= 3'd0;
      write_sent <= 3'd0;
    end else begin
      if (write_read) begin
        write_beat <= write_beat + 3'd1;
      end
      if (wd_valid & wd_ready) begin
        write_sent <= write_sent + 3'd1;
      end
    end
  end

  // B responses arrive in burst order.
  logic [3:0] response_write;
  logic [3:0] response_read;
  logic       response_head;

  assign response_head = response_retire[response_read];
  assign retire = wr_done & response_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_count <= 5'd0;
      response_write <= 4'd0;
      response_read <= 4'd0;
    end else begin
      response_count <= response_count + {4'd0, response_push} - {4'd0, wr_done};
      if (response_push) begin
        response_write <= response_write + 4'd1;
      end
      if (wr_done) begin
        response_read <= response_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_retire[response_write] <= ~write_clear & write_last_burst;
    end
  end

  assign writes_outstanding = (response_count != 5'd0) | (write_state != W_IDLE);
  assign axi_wr_error = wr_done & wr_error;

  // STAGE_EVICT PORT
  // Compressed beats take the port when they are made, since the compressor cannot wait.
  // Raw beats and W reads share the remaining cycles in turn.
  logic       evict_turn_raw;
  logic       raw_wants;
  logic       raw_grant;
  logic       write_grant;
  logic       se_ce;
  logic       se_we;
  logic [5:0] se_addr;
  logic [255:0] se_wdata;

  assign raw_wants = (evict_state == E_FINISH) & ~tile_fits_q & (raw_count != 4'd8);
  assign raw_grant = ~comp_beat_valid & raw_wants & (~stage_write_wants | evict_turn_raw);
  assign write_grant = ~comp_beat_valid & stage_write_wants & (~raw_wants | ~evict_turn_raw);
  assign raw_write = raw_grant;
  assign write_read = write_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_turn_raw <= 1'b0;
    end else if (raw_wants & stage_write_wants & ~comp_beat_valid) begin
      evict_turn_raw <= ~evict_turn_raw;
    end
  end

  always_comb begin
    se_ce = comp_beat_valid | raw_grant | write_grant;
    se_we = comp_beat_valid | raw_grant;
    if (comp_beat_valid) begin
      se_addr = {evict_slot, 1'b0, comp_beat_index};
      se_wdata = comp_beat_data;
    end else if (raw_grant) begin
      se_addr = {evict_slot, raw_count[2:0]};
      se_wdata = raw_beat;
    end else begin
      se_addr = {write_slot, write_half, write_beat[1:0]};
      se_wdata = comp_beat_data;
    end
  end

  zrop_sram_64x256 stage_evict (
    .clk   (clk),
    .ce    (se_ce),
    .we    (se_we),
    .addr  (se_addr),
    .wdata (se_wdata),
    .rdata (stage_evict_rdata)
  );

  // FILL SLOTS
  logic [SLOTS-1:0] slot_wb_clear;
  logic [SLOTS-1:0] slot_line_free;
  logic [SLOTS-1:0] hiz_candidates;
  logic [SLOTS-1:0] read_candidates;
  logic [SLOTS-1:0] write_candidates;
  logic [SLOTS-1:0] done_candidates;
  logic [2:0]   hiz_pick;
  logic [2:0]   read_pick;
  logic [2:0]   write_pick;
  logic [2:0]   done_pick;
  logic [2:0]   hiz_owner_slot;
  logic         fill_maint_valid;
  logic         fill_maint_accept;
  logic         fill_maint_response;
  logic [31:0]  response_entry;
  logic         read_issue;
  logic         read_second;
  logic         beat_accept;
  logic [2:0]   head_slot;
  logic         head_half;
  logic [1:0]   head_beat;
  logic         fw_take;
  logic         fw_finish;
  logic [2:0]   fw_slot;

  // A fill waits for any write-back of its tile, and writes its line only after the old data left it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_wb_clear[s] = 1'b1;
      for (int w = 0; w < SLOTS; w++) begin
        if (wb_valid[w] & (wb_tile[w] == fill_tile[s])) begin
          slot_wb_clear[s] = 1'b0;
        end
      end
      slot_line_free[s] = ~(evict_reading & (evict_line == fill_line[s]));
      hiz_candidates[s] = fill_state[s] == F_HIZ;
      read_candidates[s] = (fill_state[s] == F_READ) | ((fill_state[s] == F_BEATS) & fill_format_known[s] & ~fill_compressed[s] & ~fill_second_issued[s]);
      write_candidates[s] = (fill_state[s] == F_READY) & slot_line_free[s];
      done_candidates[s] = (fill_state[s] == F_DONE) & slot_line_free[s] & ~s7_write;
    end
    hiz_pick = 3'd0;
    read_pick = 3'd0;
    write_pick = 3'd0;
    done_pick = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (hiz_candidates[s]) begin
        hiz_pick = s[2:0];
      end
      if (read_candidates[s]) begin
        read_pick = s[2:0];
      end
      if (write_candidates[s]) begin
        write_pick = s[2:0];
      end
      if (done_candidates[s]) begin
        done_pick = s[2:0];
      end
    end
  end

  assign fill_maint_valid = |hiz_candidates;
  assign response_entry = maint_rsp_data[32*{fill_tile[hiz_owner_slot][7], fill_tile[hiz_owner_slot][1]} +: 32];

  assign read_issue = rd_req_valid & rd_req_ready;
  assign read_second = fill_state[read_pick] == F_BEATS;
  assign rd_req_valid = |read_candidates;
  assign rd_req_addr = {tile_address(cfg_base, fill_tile[read_pick]), read_second};

  assign fill_done_valid = |done_candidates;
  assign fill_done_line = fill_line[done_pick];
  assign fill_done_cleared = fill_cleared[done_pick];
  // A cleared tile's line starts with empty bounds; its fast-cleared quads count through the flags.
  assign fill_done_entry = fill_cleared[done_pick] ? 32'h0000_FFFF : fill_entry[done_pick];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        fill_state[s] <= F_FREE;
      end else begin
        case (fill_state[s])
          F_FREE: begin
            if (commit_valid & (fill_free_index == s[2:0])) begin
              fill_state[s] <= F_WAIT;
            end
          end
          F_WAIT: begin
            if (slot_wb_clear[s]) begin
              fill_state[s] <= F_HIZ;
            end
          end
          F_HIZ: begin
            if (fill_maint_accept & (hiz_pick == s[2:0])) begin
              fill_state[s] <= F_HIZ_WAIT;
            end
          end
          F_HIZ_WAIT: begin
            if (fill_maint_response) begin
              fill_state[s] <= (response_entry == ENTRY_CLEARED) ? F_DONE : F_READ;
            end
          end
          F_READ: begin
            if (read_issue & (read_pick == s[2:0])) begin
              fill_state[s] <= F_BEATS;
            end
          end
          F_BEATS: begin
            if (fill_first_done[s] & (fill_compressed[s] | fill_second_done[s])) begin
              fill_state[s] <= F_READY;
            end
          end
          F_READY: begin
            if (fw_take & (write_pick == s[2:0])) begin
              fill_state[s] <= F_WRITE;
            end
          end
          F_WRITE: begin
            if (fw_finish) begin
              fill_state[s] <= F_DONE;
            end
          end
          default: begin
            if (done_candidates[s] & (done_pick == s[2:0])) begin
              fill_state[s] <= F_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (commit_valid & (fill_free_index == s[2:0])) begin
        fill_tile[s] <= alloc_tile;
        fill_line[s] <= commit_line;
        fill_format_known[s] <= 1'b0;
        fill_second_issued[s] <= 1'b0;
        fill_first_done[s] <= 1'b0;
        fill_second_done[s] <= 1'b0;
      end else begin
        if ((fill_state[s] == F_HIZ_WAIT) & fill_maint_response) begin
          fill_entry[s] <= response_entry;
          fill_cleared[s] <= response_entry == ENTRY_CLEARED;
        end
        if (read_issue & (read_pick == s[2:0]) & read_second) begin
          fill_second_issued[s] <= 1'b1;
        end
        if (beat_accept & (head_slot == s[2:0]) & ~head_half & (head_beat == 2'd0)) begin
          fill_format_known[s] <= 1'b1;
          fill_compressed[s] <= rd_data[31];
        end
        if (beat_accept & (head_slot == s[2:0]) & rd_last) begin
          if (head_half) begin
            fill_second_done[s] <= 1'b1;
          end else begin
            fill_first_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // READ ORDER
  // One ID keeps R beats in AR order, so a queue of slot and half routes them.
  logic [3:0] order_queue [8];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;

  assign head_slot = order_queue[order_read][3:1];
  assign head_half = order_queue[order_read][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= 3'd0;
      order_read <= 3'd0;
      order_count <= 4'd0;
      head_beat <= 2'd0;
    end else begin
      if (read_issue) begin
        order_write <= order_write + 3'd1;
      end
      if (beat_accept) begin
        head_beat <= rd_last ? 2'd0 : head_beat + 2'd1;
      end
      if (beat_accept & rd_last) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + {3'd0, read_issue} - {3'd0, beat_accept & rd_last};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      order_queue[order_write] <= {read_pick, read_second};
    end
  end

  assign axi_rd_error = beat_accept & rd_error;

  // FILL WRITER
  typedef enum logic [1:0] {
    FW_IDLE,
    FW_HOLD,
    FW_RUN
  } fill_writer_t;

  fill_writer_t fw_state;
  logic [5:0]   fw_line;
  logic         fw_compressed;
  logic [3:0]   fw_read_count;
  logic         fw_held;
  logic         fw_read_wants;
  logic         fw_read;
  logic [3:0]   fw_group;
  logic [4:0]   fw_written;
  logic         dec_beat_ready;
  logic         dec_out_valid;
  logic [SLICE_BITS-1:0] dec_out_pixels;
  logic [4:0]   dec_out_count;
  logic [255:0] stage_fill_rdata;
  logic [3:0]   fw_ce;
  logic [31:0]  fw_addr;
  logic [511:0] fw_wdata;
  logic [4:0]   fw_quads;

  assign fw_take = (fw_state == FW_IDLE) & (|write_candidates);
  assign fw_finish = (fw_state == FW_RUN) & (fw_written == 5'd16);
  assign fw_read_wants = (fw_state == FW_RUN) & (owner == OWNER_FILL) & hold_grant & (fw_read_count != (fw_compressed ? 4'd4 : 4'd8)) & (~fw_held | dec_beat_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_state <= FW_IDLE;
    end else begin
      case (fw_state)
        FW_IDLE: begin
          if (fw_take) begin
            fw_state <= FW_HOLD;
          end
        end
        FW_HOLD: begin
          if ((owner == OWNER_FILL) & hold_grant) begin
            fw_state <= FW_RUN;
          end
        end
        default: begin
          if (fw_finish) begin
            fw_state <= FW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fw_take) begin
      fw_slot <= write_pick;
      fw_line <= fill_line[write_pick];
      fw_compressed <= fill_compressed[write_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (fw_state != FW_RUN) begin
      fw_read_count <= 4'd0;
      fw_held <= 1'b0;
      fw_group <= 4'd0;
      fw_written <= 5'd0;
    end else begin
      if (fw_read) begin
        fw_read_count <= fw_read_count + 4'd1;
      end
      if (fw_read) begin
        fw_held <= 1'b1;
      end else if (fw_held & dec_beat_ready) begin
        fw_held <= 1'b0;
      end
      if (dec_out_valid) begin
        fw_group <= fw_group + ((dec_out_count == 5'd16) ? 4'd2 : 4'd1);
      end
      fw_written <= fw_written + fw_quads;
    end
  end

  zrop_decompress #(
    .COMPRESS_PIXELS (COMPRESS_PIXELS)
  ) u_decompress (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (fw_held),
    .beat_ready (dec_beat_ready),
    .beat_data  (stage_fill_rdata),
    .compressed (fw_compressed),
    .out_valid  (dec_out_valid),
    .out_pixels (dec_out_pixels),
    .out_count  (dec_out_count)
  );

  // Bank writes of decompressed groups. Group g holds quads 2g and 2g+1, which sit in banks
  // {g[1], 0} and {g[1], 1} at quad address {g[2], g[0]}.
  logic [3:0]   group_ce;
  logic [31:0]  group_addr;
  logic [511:0] group_wdata;

  always_comb begin
    group_ce = 4'd0;
    if (dec_out_valid & (dec_out_count == 5'd8)) begin
      group_ce[{fw_group[1], 1'b0}] = 1'b1;
      group_ce[{fw_group[1], 1'b1}] = 1'b1;
    end
  end

  assign group_addr = {4{fw_line, fw_group[2], fw_group[0]}};
  assign group_wdata = {2{dec_out_pixels[255:0]}};

  if (COMPRESS_PIXELS == 16) begin : g_rows
    // Sixteen pixels are one quad row, two words in each of two banks, so an even row waits
    // for the odd row below it and the pair is written across all four banks in two cycles.
    logic [511:0] row_even;
    logic [255:0] row_odd_right;
    logic         right_pending;
    logic         right_row_high;
    logic         row_out;
    logic [1:0]   out_row;

    assign row_out = dec_out_valid & (dec_out_count == 5'd16);
    assign out_row = fw_group[2:1];

    logic even_clk;
    logic odd_clk;

    zrop_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (row_out & ~out_row[0]),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );

    zrop_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (row_out & out_row[0]),
      .test_enable (scan_en),
      .gclk        (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      row_even <= dec_out_pixels;
    end

    always_ff @(posedge odd_clk) begin
      row_odd_right <= dec_out_pixels[511:256];
      right_row_high <= out_row[1];
    end

    always_ff @(posedge clk) begin
      if (fw_state != FW_RUN) begin
        right_pending <= 1'b0;
      end else begin
        right_pending <= row_out & out_row[0];
      end
    end

    always_comb begin
      fw_ce = group_ce;
      fw_addr = group_addr;
      fw_wdata = group_wdata;
      fw_quads = {3'd0, |group_ce, 1'b0};
      if (right_pending) begin
        fw_ce = 4'b1111;
        fw_quads = 5'd4;
        for (int b = 0; b < 4; b++) begin
          fw_addr[8*b +: 8] = {fw_line, right_row_high, 1'b1};
        end
        fw_wdata[255:0] = row_even[511:256];
        fw_wdata[511:256] = row_odd_right;
      end else if (row_out & out_row[0]) begin
        fw_ce = 4'b1111;
        fw_quads = 5'd4;
        for (int b = 0; b < 4; b++) begin
          fw_addr[8*b +: 8] = {fw_line, out_row[1], 1'b0};
        end
        fw_wdata[255:0] = row_even[255:0];
      end
    end
  end else begin : g_groups
    always_comb begin
      fw_ce = group_ce;
      fw_addr = group_addr;
      fw_wdata = group_wdata;
      fw_quads = {3'd0, |group_ce, 1'b0};
    end
  end

  // STAGE_FILL PORT
  logic       fill_turn_axi;
  logic       axi_grant;
  logic       sf_ce;
  logic       sf_we;
  logic [5:0] sf_addr;

  assign axi_grant = rd_valid & (order_count != 4'd0) & (~fw_read_wants | fill_turn_axi);
  assign fw_read = fw_read_wants & (~rd_valid | ~fill_turn_axi);
  assign rd_ready = axi_grant;
  assign beat_accept = rd_valid & axi_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_turn_axi <= 1'b0;
    end else if (rd_valid & fw_read_wants) begin
      fill_turn_axi <= ~fill_turn_axi;
    end
  end

  assign sf_ce = beat_accept | fw_read;
  assign sf_we = beat_accept;
  assign sf_addr = beat_accept ? {head_slot, head_half, head_beat} : {fw_slot, fw_read_count[2:0]};

  zrop_sram_64x256 stage_fill (
    .clk   (clk),
    .ce    (sf_ce),
    .we    (sf_we),
    .addr  (sf_addr),
    .wdata (rd_data),
    .rdata (stage_fill_rdata)
  );

  // BANK HOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if (evict_state == E_HOLD) begin
            owner <= OWNER_EVICT;
          end else if (fw_state == FW_HOLD) begin
            owner <= OWNER_FILL;
          end
        end
        OWNER_EVICT: begin
          if ((evict_state == E_READ) & (evict_read_count == 2'd3)) begin
            owner <= OWNER_NONE;
          end
        end
        default: begin
          if (fw_finish) begin
            owner <= OWNER_NONE;
          end
        end
      endcase
    end
  end

  assign hold_req = owner != OWNER_NONE;

  always_comb begin
    if (owner == OWNER_EVICT) begin
      hold_ce = {4{evict_state == E_READ}};
      hold_we = 4'b0000;
      hold_addr = {4{evict_line, evict_read_count}};
      hold_wdata = fw_wdata;
    end else begin
      hold_ce = fw_ce;
      hold_we = fw_ce;
      hold_addr = fw_addr;
      hold_wdata = fw_wdata;
    end
  end

  // HIZ MAINTENANCE PORT
  typedef enum logic [1:0] {
    U_NONE,
    U_EVICT,
    U_FLUSH,
    U_FILL
  } maint_user_t;

  maint_user_t maint_user;
  logic        maint_busy;
  logic        maint_accept;
  maint_user_t maint_pick;

  always_comb begin
    if (evict_maint_valid) begin
      maint_pick = U_EVICT;
    end else if (flush_maint_valid) begin
      maint_pick = U_FLUSH;
    end else if (fill_maint_valid) begin
      maint_pick = U_FILL;
    end else begin
      maint_pick = U_NONE;
    end
  end

  assign maint_valid = ~maint_busy & (maint_pick != U_NONE);
  assign maint_accept = maint_valid & maint_ready;

  always_comb begin
    case (maint_pick)
      U_EVICT: begin
        maint_op = OP_WRITE_ENTRY;
        maint_tile = evict_tile;
        maint_data = {96'd0, tile_max_q, tile_min_q};
      end
      U_FLUSH: begin
        maint_op = flush_maint_op;
        maint_tile = scan_tile;
        maint_data = scan_data;
      end
      default: begin
        maint_op = OP_READ;
        maint_tile = fill_tile[hiz_pick];
        maint_data = scan_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_busy <= 1'b0;
      maint_user <= U_NONE;
    end else if (maint_accept) begin
      maint_busy <= 1'b1;
      maint_user <= maint_pick;
    end else if (maint_rsp_valid) begin
      maint_busy <= 1'b0;
      maint_user <= U_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_accept & (maint_pick == U_FILL)) begin
      hiz_owner_slot <= hiz_pick;
    end
  end

  assign evict_maint_accept = maint_accept & (maint_pick == U_EVICT);
  assign flush_maint_accept = maint_accept & (maint_pick == U_FLUSH);
  assign fill_maint_accept = maint_accept & (maint_pick == U_FILL);
  assign evict_maint_response = maint_rsp_valid & (maint_user == U_EVICT);
  assign flush_maint_response = maint_rsp_valid & (maint_user == U_FLUSH);
  assign fill_maint_response = maint_rsp_valid & (maint_user == U_FILL);

  // ASSERTIONS
  // Every compressed beat comes before its tile's result, so raw beats are never overwritten.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(comp_beat_valid & (evict_state == E_FINISH)));
  // Decompressed pixels arrive only while the fill writer holds the banks.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(dec_out_valid & ~((owner == OWNER_FILL) & hold_grant)));
  // R beats and B responses answer requests that were made.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rd_valid & (order_count == 4'd0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_done & (response_count == 5'd0)));

  // IDLE
  assign idle = (alloc_state == A_IDLE) & (fill_free == '1) & (evict_state == E_IDLE) & (wb_valid == '0) & ~writes_outstanding & ~maint_busy & (command_state == C_IDLE);

endmodule
