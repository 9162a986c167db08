`timescale 1ns/1ps
// Self-checking top-level testbench of the ZROP depth test unit.
module zrop_tb;
  import zrop_tb_pkg::*;

  // RUN SETTINGS
  string  test_name;
  string  section;
  int     seed;
  real    clk_period;
  real    ring_period;
  real    ring_offset;
  longint max_ns;
  int     errors;
  int     error_limit;
  bit     verbose;
  bit     stopping;
  bit     trace;

  // CLOCKS AND RESETS
  logic   clk;
  logic   clk_ring;
  logic   rst_n;
  logic   rst_ring_n;
  real    rst_n_fall_time;
  real    rst_n_rise_time;
  real    rst_ring_fall_time;
  real    rst_ring_rise_time;
  longint cycle;
  longint ring_cycle;

  // DUT PORTS
  logic         rast_valid;
  logic         rast_ready;
  logic [7:0]   rast_x;
  logic [7:0]   rast_y;
  logic [127:0] rast_depth;
  logic [3:0]   rast_coverage;
  logic [15:0]  rast_prim;
  logic         disp_valid;
  logic         disp_ready;
  logic [7:0]   disp_x;
  logic [7:0]   disp_y;
  logic [3:0]   disp_coverage;
  logic [15:0]  disp_prim;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:7]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:7]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  zrop dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_x         (rast_x),
    .rast_y         (rast_y),
    .rast_depth     (rast_depth),
    .rast_coverage  (rast_coverage),
    .rast_prim      (rast_prim),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_x         (disp_x),
    .disp_y         (disp_y),
    .disp_coverage  (disp_coverage),
    .disp_prim      (disp_prim),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // L2 MODEL
  zrop_tb_l2 l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  // RING: master -> node_a -> node_b -> dut -> node_c -> master
  logic        master_valid;
  logic        master_write;
  logic [3:0]  master_hop;
  logic [7:0]  master_addr;
  logic [31:0] master_data;
  logic        a_valid;
  logic        a_write;
  logic [3:0]  a_hop;
  logic [7:0]  a_addr;
  logic [31:0] a_data;
  logic        return_valid;
  logic        return_write;
  logic [3:0]  return_hop;
  logic [7:0]  return_addr;
  logic [31:0] return_data;

  zrop_tb_ring_node node_a (
    .clk_ring  (clk_ring),
    .in_valid  (master_valid),
    .in_write  (master_write),
    .in_hop    (master_hop),
    .in_addr   (master_addr),
    .in_data   (master_data),
    .out_valid (a_valid),
    .out_write (a_write),
    .out_hop   (a_hop),
    .out_addr  (a_addr),
    .out_data  (a_data)
  );

  zrop_tb_ring_node node_b (
    .clk_ring  (clk_ring),
    .in_valid  (a_valid),
    .in_write  (a_write),
    .in_hop    (a_hop),
    .in_addr   (a_addr),
    .in_data   (a_data),
    .out_valid (ring_in_valid),
    .out_write (ring_in_write),
    .out_hop   (ring_in_hop),
    .out_addr  (ring_in_addr),
    .out_data  (ring_in_data)
  );

  zrop_tb_ring_node node_c (
    .clk_ring  (clk_ring),
    .in_valid  (ring_out_valid),
    .in_write  (ring_out_write),
    .in_hop    (ring_out_hop),
    .in_addr   (ring_out_addr),
    .in_data   (ring_out_data),
    .out_valid (return_valid),
    .out_write (return_write),
    .out_hop   (return_hop),
    .out_addr  (return_addr),
    .out_data  (return_data)
  );

  localparam logic [3:0] HOP_DUT = 4'd2;

  // REPORTING
  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%s [%s/%s] %s", now_text(), test_name, section, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s [%s/%s] %s", now_text(), test_name, section, text);
    if (errors >= error_limit && !stopping) begin
      stopping = 1'b1;
      $display("%s [%s] stopping after %0d errors", now_text(), test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return int'($urandom_range(high, low));
  endfunction

  function automatic logic [31:0] pick_depth(logic [31:0] low, logic [31:0] high);
    if (high <= low) begin
      return low;
    end
    return low + ($urandom % (high - low + 32'd1));
  endfunction

  // RESET TRACKING
  // A domain is held from the 4th edge after its reset port falls to the 3rd after it rises, one edge later
  // when the port changed just before an edge. With test_mode 1 the port acts at the next edge.
  int hold_first;                   // first held edge after the fall
  int hold_last;                    // last held edge after the rise
  typedef struct {
    bit low;
    int low_edges;
    int high_edges;
    bit fall_close;
    bit rise_close;
    bit ever;
  } reset_track_t;

  function automatic void track_reset(inout reset_track_t track, input logic port, input real fall_time,
                                      input real rise_time);
    if (port !== 1'b1) begin
      if (!track.low) begin
        track.low = 1'b1;
        track.low_edges = 0;
        track.fall_close = ($realtime - fall_time) < 0.1;
      end
      track.low_edges++;
      track.high_edges = 0;
      if (track.low_edges >= hold_first + int'(track.fall_close)) begin
        track.ever = 1'b1;
      end
    end else begin
      if (track.low) begin
        track.low = 1'b0;
        track.high_edges = 0;
        track.rise_close = ($realtime - rise_time) < 0.1;
      end
      if (track.high_edges < 1000000) begin
        track.high_edges++;
      end
    end
  endfunction

  function automatic bit held_sure(reset_track_t track);
    if (track.low) begin
      return track.low_edges >= hold_first + int'(track.fall_close);
    end
    return track.low_edges >= hold_first + int'(track.fall_close) && track.high_edges <= hold_last;
  endfunction

  function automatic bit held_maybe(reset_track_t track);
    if (track.low) begin
      return track.low_edges >= hold_first;
    end
    return track.low_edges >= hold_first && track.high_edges <= hold_last + int'(track.rise_close);
  endfunction

  // Edges since the reset ended (the end edge is 0), or -1 while it has not
  function automatic int since_end(reset_track_t track);
    if (track.low || track.high_edges < hold_last + 1 + int'(track.rise_close)) begin
      return -1;
    end
    return track.high_edges - hold_last - 1 - int'(track.rise_close);
  endfunction

  reset_track_t core_track;       // rst_n in clk
  reset_track_t ring_track;       // rst_ring_n in clk_ring
  reset_track_t ring_core_track;  // rst_n in clk_ring

  initial begin
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_n_fall_time = 0.0;
    rst_n_rise_time = 0.0;
    rst_ring_fall_time = 0.0;
    rst_ring_rise_time = 0.0;
    core_track = '{1'b0, 0, 0, 1'b0, 1'b0, 1'b0};
    ring_track = '{1'b0, 0, 0, 1'b0, 1'b0, 1'b0};
    ring_core_track = '{1'b0, 0, 0, 1'b0, 1'b0, 1'b0};
  end

  // A reset port never changes on a clock edge, where the order against the edge would be arbitrary.
  task automatic step_off_edges();
    real clk_phase;
    real ring_phase;
    clk_phase = $realtime - clk_period * $floor($realtime / clk_period);
    ring_phase = ($realtime - ring_offset) - ring_period * $floor(($realtime - ring_offset) / ring_period);
    if (clk_phase < 0.05 || clk_phase > clk_period - 0.05 || ring_phase < 0.05 || ring_phase > ring_period - 0.05
        || (clk_phase > clk_period / 2.0 - 0.05 && clk_phase < clk_period / 2.0 + 0.05)
        || (ring_phase > ring_period / 2.0 - 0.05 && ring_phase < ring_period / 2.0 + 0.05)) begin
      #(0.11);
    end
  endtask

  task automatic set_core_reset(logic value);
    step_off_edges();
    if (value === 1'b0) begin
      rst_n_fall_time = $realtime;
      macro_quiet = 1'b0;
    end else begin
      rst_n_rise_time = $realtime;
    end
    rst_n = value;
  endtask

  task automatic set_ring_reset(logic value);
    step_off_edges();
    if (value === 1'b0) begin
      rst_ring_fall_time = $realtime;
    end else begin
      rst_ring_rise_time = $realtime;
    end
    rst_ring_n = value;
  endtask

  // SCOREBOARD STATE
  logic [31:0] depth_model [TILES * TILE_PIXELS];
  bit          pixel_cleared [TILES * TILE_PIXELS];
  bit          tile_cleared [TILES];               // HiZ entry marked cleared
  bit          tile_dirty_cleared [TILES];         // written since the clear, so its write-back counts
  int          store_kind [TILES];                 // 0 no verdict, 1 cleared, 2 bounds
  logic [15:0] store_min [TILES];
  logic [15:0] store_max [TILES];
  bit          tile_written [TILES];               // written back since the last image check

  logic [31:0] cfg [4];                            // CONTROL, CLEAR_DEPTH, BASE_LO, BASE_HI as last pushed
  logic [31:0] cfg_choices [4][$];                 // values a register may hold after a ring reset
  bit          cfg_unsure [4];

  typedef struct {
    logic [7:0]  x;
    logic [7:0]  y;
    logic [3:0]  coverage_in;
    logic [3:0]  coverage;
    logic [15:0] prim;
    longint      accepted;
    bit          timed;
    bit          droppable;
  } expect_t;

  expect_t expected [$];
  longint  accept_cycle_of [int];

  // Counts since the last core reset
  int model_quads_in;
  int model_quads_pass;
  int model_quads_out;
  int bound_rejected;
  int bound_trivial;
  int cleared_tile_quads;
  int model_evictions;
  int clear_tile_writes;
  bit sticky_read_error;
  bit sticky_write_error;

  // Workload figures
  int     timed_accepts;
  longint timed_first;
  longint timed_last;
  int     timed_latency_max;
  int     timed_dispatched;
  bit     stall_count_on;
  int     stall_cycles;
  longint last_accept_cycle;
  longint last_dispatch_cycle;
  longint dispatch_shown_since;

  // MACRO PORT STATE
  // Macro index: hiz0 to hiz3, bank0 to bank3, stage_fill, stage_evict
  localparam int MACROS = 10;
  localparam int HIZ0 = 0;
  localparam int BANK0 = 4;
  localparam int STAGE_FILL = 8;
  localparam int STAGE_EVICT = 9;
  localparam int READ_AFTER_ACCEPT = 4;            // a quad accepted at edge 0 reads its bank at edge 4 at the earliest
  localparam int FLUSH_WORDS = 1024;

  string       macro_names [MACROS];
  int          macro_of_large [$];                 // macro index of each fakeram_256x128 instance
  int          macro_of_small [$];                 // and of each fakeram7_64x256 instance
  bit          macro_check_on;                     // every macro found, accesses taken
  bit          macro_quiet;                        // the unit reported idle and has had no work since
  bit          macro_held_last;                    // core reset maybe held at the previous edge
  bit          macro_sure_last;                    // core reset surely held at the previous edge
  bit          port_enable [MACROS];
  bit          port_unknown [MACROS];
  bit          port_write [MACROS];
  logic [7:0]  port_addr [MACROS];

  // Work handed to the unit since the last checkpoint
  int          hiz_quads [4];                      // accepted quads by HiZ macro
  int          hiz_fills [4];                      // first-half AR bursts by HiZ macro of the tile
  int          hiz_live [int];                     // HiZ words of quads accepted, macro * 256 + word
  longint      bank_waiting [256][$];              // acceptance edges of covered quads by bank, set and word
  int          bank_writers [4];                   // quads that pass a pixel with depth write on, by bank
  int          fills_asked;
  int          wb_tiles [4];                       // dirty write-backs landed, by HiZ macro of the tile
  int          wb_raw;
  int          clear_words [int];                  // HiZ words of clear tiles written by a flush
  int          flushes_taken;
  int          sweeps_due;
  int          r_beats [$];                        // half and beat of R beats taken, not yet staged
  int          ar_halves [$];
  int          r_beat_count;

  // Accesses seen since the last checkpoint
  int          pipe_reads;
  int          pipe_writes [4];
  int          evictions_read;
  int          fills_written;
  int          hiz_other_reads [4];
  int          hiz_wb [4];
  int          scan_reads;
  int          scans_done;
  int          flush_writes;
  int          sweeps_done;
  int          fill_stage_writes;
  int          fill_stage_reads;
  int          evict_stage_writes;
  int          evict_stage_reads;

  int          covered_quads;
  int          write_off_quads;
  logic [31:0] rejected_seen;                      // QUADS_REJECTED and QUADS_TRIVIAL at the last checkpoint
  logic [31:0] trivial_seen;

  // Run totals of what the frozen RTL does beyond the rule
  longint      hiz_extra_reads;
  longint      reset_sweep_writes;

  // Access trackers
  bit          fill_active;
  int          fill_line;
  bit [15:0]   fill_words;
  bit          evict_active;
  int          evict_line;
  int          evict_next;
  longint      evict_edge;
  int          last_evicted_line;
  int          sweep_next;                         // next sweep address, 0 when no sweep runs
  longint      sweep_edge;
  bit          flush_window;
  bit          scan_read [FLUSH_WORDS];
  int          scan_count;
  bit          scan_unwritten [FLUSH_WORDS];
  longint      read_edge [4];                      // bank pipeline reads of the last four edges
  int          read_key [4];
  bit          fill_staged [64];
  bit          evict_staged [64];

  typedef struct {
    longint edge_seen;
    int     macro;
    int     addr;
    bit     write_back;
  } hiz_read_t;

  hiz_read_t   hiz_pending [$];

  // RASTERIZER DRIVER
  typedef struct {
    quad_t quad;
    bit    timed;
  } rast_item_t;

  rast_item_t rast_queue [$];
  rast_item_t rast_current;
  bit         rast_taken;
  bit         rast_pause;
  int         rast_gap_pct;

  always @(negedge clk) begin
    if (rast_valid === 1'b1 && !rast_taken) begin
      // a presented quad stays until it is taken
    end else if (rast_queue.size() != 0 && !rast_pause && !chance(rast_gap_pct)) begin
      rast_current = rast_queue.pop_front();
      rast_valid <= 1'b1;
      rast_x <= rast_current.quad.x;
      rast_y <= rast_current.quad.y;
      rast_depth <= rast_current.quad.depth;
      rast_coverage <= rast_current.quad.coverage;
      rast_prim <= rast_current.quad.prim;
    end else begin
      rast_valid <= 1'b0;
      rast_x <= 8'($urandom);
      rast_y <= 8'($urandom);
      rast_depth <= {4{$urandom}};
      rast_coverage <= 4'($urandom);
      rast_prim <= 16'($urandom);
    end
    rast_taken = 1'b0;
  end

  // DISPATCH SINK
  int disp_ready_pct;
  bit disp_hold;

  always @(negedge clk) begin
    disp_ready <= !disp_hold && chance(disp_ready_pct);
  end

  // DEPTH MODEL
  function automatic logic [31:0] clear_value();
    return clamp_depth(cfg[1]);
  endfunction

  function automatic logic [31:0] pixel_value(int index);
    return pixel_cleared[index] ? clear_value() : depth_model[index];
  endfunction

  function automatic void model_tile(int tile, output tile_depths_t pixels);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      pixels[p] = pixel_value(tile * TILE_PIXELS + p);
    end
  endfunction

  function automatic void model_from_l2(int tile);
    tile_beats_t  beats;
    tile_depths_t pixels;
    l2.get_tile(l2.active_surface, tile, beats);
    decode_tile(beats, pixels);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      depth_model[tile * TILE_PIXELS + p] = pixels[p];
      pixel_cleared[tile * TILE_PIXELS + p] = 1'b0;
    end
  endfunction

  function automatic void clear_counts();
    model_quads_in = 0;
    model_quads_pass = 0;
    model_quads_out = 0;
    bound_rejected = 0;
    bound_trivial = 0;
    cleared_tile_quads = 0;
    model_evictions = 0;
    clear_tile_writes = 0;
    sticky_read_error = 1'b0;
    sticky_write_error = 1'b0;
  endfunction

  // The core reset drops the cache, so the image is the surface in L2 again.
  function automatic void model_core_reset();
    for (int t = 0; t < TILES; t++) begin
      model_from_l2(t);
      tile_cleared[t] = 1'b0;
      tile_dirty_cleared[t] = 1'b0;
      store_kind[t] = 0;
      tile_written[t] = 1'b0;
    end
    clear_counts();
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].droppable) begin
        expected.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void model_clear();
    for (int t = 0; t < TILES; t++) begin
      tile_cleared[t] = 1'b1;
      tile_dirty_cleared[t] = 1'b0;
      store_kind[t] = 1;
      for (int p = 0; p < TILE_PIXELS; p++) begin
        pixel_cleared[t * TILE_PIXELS + p] = 1'b1;
      end
    end
  endfunction

  function automatic void model_invalidate();
    for (int t = 0; t < TILES; t++) begin
      tile_dirty_cleared[t] = 1'b0;
      if (tile_cleared[t]) begin
        for (int p = 0; p < TILE_PIXELS; p++) begin
          pixel_cleared[t * TILE_PIXELS + p] = 1'b1;
        end
      end else begin
        model_from_l2(t);
      end
    end
  endfunction

  function automatic void accept_quad(logic [7:0] x, logic [7:0] y, logic [127:0] depth, logic [3:0] coverage,
                                      logic [15:0] prim, bit timed);
    int         tile;
    int         base;
    logic [2:0] func;
    bit         write;
    logic [3:0] passed;
    expect_t    entry;
    tile = tile_of(x, y);
    base = tile * TILE_PIXELS + quad_of(x, y) * 4;
    func = cfg[0][2:0];
    write = cfg[0][3];
    if (cfg_unsure[0]) begin
      fail("bench: a quad was sent while CONTROL is not known");
    end
    passed = '0;
    for (int i = 0; i < 4; i++) begin
      if (coverage[i]) begin
        logic [31:0] incoming;
        incoming = clamp_depth(depth[32 * i +: 32]);
        if (depth_pass(func, incoming, pixel_value(base + i))) begin
          passed[i] = 1'b1;
          if (write) begin
            depth_model[base + i] = incoming;
            pixel_cleared[base + i] = 1'b0;
          end
        end
      end
    end
    model_quads_in++;
    if (coverage != 4'd0) begin
      if (passed == 4'd0) begin
        bound_rejected++;
      end
      if (passed == coverage) begin
        bound_trivial++;
      end
      if (tile_cleared[tile]) begin
        cleared_tile_quads++;
      end
    end
    if (write && passed != 4'd0 && tile_cleared[tile]) begin
      tile_dirty_cleared[tile] = 1'b1;
    end
    if (trace) begin
      note($sformatf("accept x %0d y %0d tile %0d q %0d coverage %b depth %h prim %h: passes %b", x, y, tile,
                     quad_of(x, y), coverage, depth, prim, passed));
    end
    if (passed != 4'd0) begin
      model_quads_pass++;
      entry.x = x;
      entry.y = y;
      entry.coverage_in = coverage;
      entry.coverage = passed;
      entry.prim = prim;
      entry.accepted = cycle;
      entry.timed = timed;
      entry.droppable = rst_n !== 1'b1;
      expected.push_back(entry);
    end
    if (timed) begin
      if (timed_accepts == 0) begin
        timed_first = cycle;
      end
      timed_last = cycle;
      timed_accepts++;
    end
    last_accept_cycle = cycle;
    accept_cycle_of[int'(prim)] = cycle;
    macro_quad_accepted(x, y, coverage, write, passed);
  endfunction

  function automatic void dispatch_quad();
    int found;
    if (trace) begin
      note($sformatf("dispatch x %0d y %0d coverage %b prim %h", disp_x, disp_y, disp_coverage, disp_prim));
    end
    found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].x == disp_x && expected[i].y == disp_y && expected[i].prim == disp_prim
          && expected[i].coverage == disp_coverage) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected dispatch x %0d y %0d coverage %b prim %h", disp_x, disp_y, disp_coverage,
                     disp_prim));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (expected[i].x == disp_x && expected[i].y == disp_y
          && (expected[i].coverage_in & expected[found].coverage_in) != 4'd0) begin
        fail($sformatf("quad x %0d y %0d prim %h dispatched ahead of older prim %h on a shared pixel", disp_x,
                       disp_y, disp_prim, expected[i].prim));
        break;
      end
    end
    if (expected[found].timed) begin
      int latency;
      latency = int'(dispatch_shown_since - expected[found].accepted);
      if (latency > timed_latency_max) begin
        timed_latency_max = latency;
      end
      timed_dispatched++;
    end
    expected.delete(found);
    model_quads_out++;
    last_dispatch_cycle = cycle;
  endfunction

  function automatic int outstanding_quads();
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (!expected[i].droppable) begin
        count++;
      end
    end
    return count;
  endfunction

  // Bursts that landed in L2: cleared marks, stored bounds and the eviction count
  always @(negedge clk) begin
    while (l2.commits.size() != 0) begin
      commit_t      landed;
      tile_beats_t  beats;
      tile_depths_t pixels;
      logic [31:0]  least;
      logic [31:0]  most;
      landed = l2.commits.pop_front();
      if (landed.surface == l2.active_surface) begin
        l2.get_tile(landed.surface, landed.tile, beats);
        if (landed.half == 0) begin
          if (tile_cleared[landed.tile] && !tile_dirty_cleared[landed.tile]) begin
            clear_tile_writes++;
            clear_words[hiz_macro_of_tile(landed.tile) * 256 + hiz_word_of_tile(landed.tile)] = 1;
          end else begin
            model_evictions++;
            wb_tiles[hiz_macro_of_tile(landed.tile)]++;
          end
          tile_cleared[landed.tile] = 1'b0;
          tile_dirty_cleared[landed.tile] = 1'b0;
          tile_written[landed.tile] = 1'b1;
        end else begin
          wb_raw++;
        end
        if (landed.half == 1 || beats[0][31]) begin
          decode_tile(beats, pixels);
          least = pixels[0];
          most = pixels[0];
          for (int p = 1; p < TILE_PIXELS; p++) begin
            if (pixels[p] < least) begin
              least = pixels[p];
            end
            if (pixels[p] > most) begin
              most = pixels[p];
            end
          end
          store_kind[landed.tile] = 2;
          store_min[landed.tile] = floor_code(least);
          store_max[landed.tile] = ceil_code(most);
        end
      end
    end
  end

  // CORE-DOMAIN MONITOR
  bit     core_held_before;
  bit     core_ever_before;          // the core reset had acted by the previous edge
  bit     ready_seen_after_reset;
  longint ready_rise_cycle;         // first cycle with rast_ready high after the last core reset
  int     pushes_since_core_reset;
  logic   prev_disp_valid;
  logic   prev_disp_ready;
  logic [7:0]  prev_disp_x;
  logic [7:0]  prev_disp_y;
  logic [3:0]  prev_disp_coverage;
  logic [15:0] prev_disp_prim;
  logic   prev_arvalid;
  logic   prev_arready;
  logic [39:7] prev_araddr;
  logic   prev_awvalid;
  logic   prev_awready;
  logic [39:7] prev_awaddr;
  logic   prev_wvalid;
  logic   prev_wready;
  logic [255:0] prev_wdata;
  logic   prev_wlast;
  bit     core_resync_due;

  always @(posedge clk) begin
    int ended;
    cycle++;
    track_reset(core_track, rst_n, rst_n_fall_time, rst_n_rise_time);
    ended = since_end(core_track);

    // Outputs launched at a held edge show the reset values.
    if (core_held_before) begin
      if (rast_ready !== 1'b0 || disp_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0
          || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0) begin
        fail($sformatf("core in reset but ready %b disp %b ar %b aw %b w %b rready %b bready %b", rast_ready,
                       disp_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      end
    end else if (core_ever_before && !core_track.low) begin
      if ($isunknown({rast_ready, disp_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) begin
        fail("control output unknown after reset");
      end
    end

    // HiZ sweep after the core reset
    if (core_track.ever && ended >= 0 && ended <= 254) begin
      if (rast_ready === 1'b1 || axi_rready === 1'b1 || axi_bready === 1'b1) begin
        fail($sformatf("port ready %0d cycles after the core reset ended, inside the HiZ sweep", ended));
      end
    end
    if (core_track.ever && ended >= 0 && rast_ready === 1'b1) begin
      if (!ready_seen_after_reset) begin
        ready_rise_cycle = cycle;
      end
      ready_seen_after_reset = 1'b1;
    end
    if (core_track.ever && ended == 275 && !ready_seen_after_reset && pushes_since_core_reset == 0) begin
      fail("rast_ready still low 275 cycles after the core reset ended");
    end
    if (held_maybe(core_track)) begin
      ready_seen_after_reset = 1'b0;
      pushes_since_core_reset = 0;
    end

    // Payloads hold while valid waits for ready.
    if (!core_track.low && core_track.ever && !held_maybe(core_track)) begin
      if (prev_disp_valid === 1'b1 && prev_disp_ready !== 1'b1) begin
        if (disp_valid !== 1'b1 || disp_x !== prev_disp_x || disp_y !== prev_disp_y
            || disp_coverage !== prev_disp_coverage || disp_prim !== prev_disp_prim) begin
          fail("dispatch quad changed or withdrawn before it was taken");
        end
      end
      if (prev_arvalid === 1'b1 && prev_arready !== 1'b1 && (axi_arvalid !== 1'b1 || axi_araddr !== prev_araddr)) begin
        fail("AR changed or withdrawn before it was taken");
      end
      if (prev_awvalid === 1'b1 && prev_awready !== 1'b1 && (axi_awvalid !== 1'b1 || axi_awaddr !== prev_awaddr)) begin
        fail("AW changed or withdrawn before it was taken");
      end
      if (prev_wvalid === 1'b1 && prev_wready !== 1'b1
          && (axi_wvalid !== 1'b1 || axi_wdata !== prev_wdata || axi_wlast !== prev_wlast)) begin
        fail("W beat changed or withdrawn before it was taken");
      end
    end

    // Error responses seen by the unit
    if (core_ever_before && rst_n === 1'b1 && axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rresp != 2'b00) begin
      sticky_read_error = 1'b1;
    end
    if (core_ever_before && rst_n === 1'b1 && axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp != 2'b00) begin
      sticky_write_error = 1'b1;
    end

    // Quads in and out
    if (stall_count_on && rast_valid === 1'b1 && rast_ready !== 1'b1) begin
      stall_cycles++;
    end
    if (rast_valid === 1'b1 && rast_ready === 1'b1 && !core_held_before && core_ever_before) begin
      rast_taken = 1'b1;
      accept_quad(rast_x, rast_y, rast_depth, rast_coverage, rast_prim, rast_current.timed);
    end
    if (disp_valid === 1'b1 && !(prev_disp_valid === 1'b1 && prev_disp_ready !== 1'b1)) begin
      dispatch_shown_since = cycle;
    end
    if (disp_valid === 1'b1 && disp_ready === 1'b1 && !core_held_before && core_ever_before) begin
      dispatch_quad();
    end

    // The image falls back to L2 once the core has dropped everything.
    if (held_maybe(core_track)) begin
      foreach (expected[i]) begin
        expected[i].droppable = 1'b1;
      end
      core_resync_due = 1'b1;
    end else if (core_track.low) begin
      foreach (expected[i]) begin
        expected[i].droppable = 1'b1;
      end
    end
    if (core_resync_due && ended == 0) begin
      core_resync_due = 1'b0;
      model_core_reset();
      macro_restart();
      cfg[0] = CONTROL_RESET;
      cfg[1] = CLEAR_DEPTH_RESET;
      cfg[2] = 32'h0;
      cfg[3] = 32'h0;
      for (int r = 0; r < 4; r++) begin
        cfg_unsure[r] = 1'b0;
        cfg_choices[r].delete();
      end
      l2.active_surface = 0;
    end

    core_held_before = held_sure(core_track);
    core_ever_before = core_track.ever;
    prev_disp_valid = disp_valid;
    prev_disp_ready = disp_ready;
    prev_disp_x = disp_x;
    prev_disp_y = disp_y;
    prev_disp_coverage = disp_coverage;
    prev_disp_prim = disp_prim;
    prev_arvalid = axi_arvalid;
    prev_arready = axi_arready;
    prev_araddr = axi_araddr;
    prev_awvalid = axi_awvalid;
    prev_awready = axi_awready;
    prev_awaddr = axi_awaddr;
    prev_wvalid = axi_wvalid;
    prev_wready = axi_wready;
    prev_wdata = axi_wdata;
    prev_wlast = axi_wlast;
  end

  // PROGRESS WATCHDOG
  longint last_progress;
  longint last_l2_count;

  always @(posedge clk) begin
    longint l2_count;
    l2_count = longint'(l2.reads_total) + longint'(l2.writes_total) + longint'(l2.last_read_beat);
    if (rst_n !== 1'b1 || l2_count != last_l2_count || last_accept_cycle == cycle || last_dispatch_cycle == cycle
        || (rast_queue.size() == 0 && rast_valid !== 1'b1 && outstanding_quads() == 0 && !l2.busy())) begin
      last_progress = cycle;
    end
    last_l2_count = l2_count;
    if (cycle - last_progress == 20000) begin
      fail($sformatf("no progress for 20000 cycles: %0d quads queued (pause %0d gap %0d), valid %b ready %b, %0d predicted quads not out, disp_valid %b ready %b, L2 reads %0d writes %0d W beats %0d, arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     rast_queue.size(), rast_pause, rast_gap_pct, rast_valid, rast_ready, outstanding_quads(), disp_valid, disp_ready,
                     l2.outstanding_reads(), l2.outstanding_writes(), l2.write_beats.size(), axi_arvalid, axi_awvalid,
                     axi_wvalid, axi_rready, axi_bready));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MACRO PORT CHECK
  // The models record every edge at which a macro's enable is not low. Each access must be one that the
  // schedules give to a quad, a fill, an eviction, HiZ maintenance or a flush, and none may come while the
  // unit is idle.
  function automatic void macro_violation(string text);
    fail({"macro enable: ", text});
    $error("macro enable: %s", text);
  endfunction

  function automatic bit text_has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_index(string path);
    for (int m = 0; m < MACROS; m++) begin
      if (text_has(path, macro_names[m])) begin
        return m;
      end
    end
    return -1;
  endfunction

  function automatic int hiz_macro_of_tile(int tile);
    return ((tile >> 6) & 1) * 2 + (tile & 1);
  endfunction

  function automatic int hiz_word_of_tile(int tile);
    return ((tile >> 8) & 15) * 16 + ((tile >> 2) & 15);
  endfunction

  // The check runs only when all ten macros stand in the design under their instance names.
  function automatic void macro_find();
    bit found [MACROS];
    macro_names = '{"hiz0", "hiz1", "hiz2", "hiz3", "bank0", "bank1", "bank2", "bank3", "stage_fill", "stage_evict"};
    foreach (fakeram_256x128_ports::names[i]) begin
      int m;
      m = macro_index(fakeram_256x128_ports::names[i]);
      macro_of_large.push_back(m);
      if (m < 0 || m >= STAGE_FILL || found[m]) begin
        fail($sformatf("macro port check: unexpected 256 x 128 macro %s", fakeram_256x128_ports::names[i]));
      end else begin
        found[m] = 1'b1;
      end
    end
    foreach (fakeram7_64x256_ports::names[i]) begin
      int m;
      m = macro_index(fakeram7_64x256_ports::names[i]);
      macro_of_small.push_back(m);
      if (m < STAGE_FILL || found[m]) begin
        fail($sformatf("macro port check: unexpected 64 x 256 macro %s", fakeram7_64x256_ports::names[i]));
      end else begin
        found[m] = 1'b1;
      end
    end
    macro_check_on = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      if (!found[m]) begin
        fail($sformatf("macro port check cannot run: no model instance for %s", macro_names[m]));
        macro_check_on = 1'b0;
      end
    end
    fakeram_256x128_ports::watched = macro_check_on;
    fakeram7_64x256_ports::watched = macro_check_on;
  endfunction

  // Work and accesses since the last checkpoint
  function automatic void macro_interval_clear();
    for (int m = 0; m < 4; m++) begin
      hiz_quads[m] = 0;
      hiz_fills[m] = 0;
      bank_writers[m] = 0;
      wb_tiles[m] = 0;
      pipe_writes[m] = 0;
      hiz_other_reads[m] = 0;
      hiz_wb[m] = 0;
    end
    hiz_live.delete();
    for (int k = 0; k < 256; k++) begin
      bank_waiting[k].delete();
    end
    fills_asked = 0;
    covered_quads = 0;
    write_off_quads = 0;
    wb_raw = 0;
    clear_words.delete();
    flushes_taken = 0;
    sweeps_due = 0;
    pipe_reads = 0;
    evictions_read = 0;
    fills_written = 0;
    scan_reads = 0;
    scans_done = 0;
    flush_writes = 0;
    sweeps_done = 0;
    fill_stage_writes = 0;
    fill_stage_reads = 0;
    evict_stage_writes = 0;
    evict_stage_reads = 0;
    flush_window = 1'b0;
    scan_count = 0;
    for (int w = 0; w < FLUSH_WORDS; w++) begin
      scan_read[w] = 1'b0;
      scan_unwritten[w] = 1'b0;
    end
  endfunction

  // The core reset drops every access in progress, and the sweep after it is the first work.
  function automatic void macro_restart();
    macro_interval_clear();
    sweeps_due = 1;
    rejected_seen = '0;
    trivial_seen = '0;
    fill_active = 1'b0;
    evict_active = 1'b0;
    hiz_pending.delete();
    r_beats.delete();
    ar_halves.delete();
    r_beat_count = 0;
    for (int a = 0; a < 64; a++) begin
      fill_staged[a] = 1'b0;
      evict_staged[a] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      read_edge[s] = -1;
    end
    macro_quiet = 1'b0;
  endfunction

  function automatic void macro_quad_accepted(logic [7:0] x, logic [7:0] y, logic [3:0] coverage, bit write,
                                              logic [3:0] passed);
    int hiz;
    int waiting;
    int bank;
    macro_quiet = 1'b0;
    hiz = int'({y[2], x[2]});
    hiz_quads[hiz]++;
    hiz_live[hiz * 256 + int'({y[7:4], x[7:4]})] = 1;
    if (coverage != 4'd0) begin
      bank = int'({y[0], x[0]});
      waiting = bank * 64 + int'({y[3:2], x[3:2]}) * 4 + int'({y[1], x[1]});
      bank_waiting[waiting].push_back(cycle);
      covered_quads++;
      if (!write) begin
        write_off_quads++;
      end
      if (write && passed != 4'd0) begin
        bank_writers[bank]++;
      end
    end
  endfunction

  function automatic void macro_command_taken(logic [1:0] code);
    macro_quiet = 1'b0;
    if (code == CMD_FLUSH) begin
      flush_window = 1'b1;
      flushes_taken++;
    end
    if (code == CMD_CLEAR) begin
      sweeps_due++;
    end
  endfunction

  // Banks: S4 reads and S7 writes of single words, eviction reads of four, fill writes of two
  function automatic void macro_bank_edge();
    int reads;
    int writes;
    int read_bank;
    int write_bank;
    int read_addr;
    int write_addr;
    int first_addr;
    bit same;
    reads = 0;
    writes = 0;
    read_bank = 0;
    write_bank = 0;
    read_addr = 0;
    write_addr = 0;
    first_addr = -1;
    same = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (port_enable[BANK0 + b]) begin
        if (port_write[BANK0 + b]) begin
          writes++;
          write_bank = b;
          write_addr = int'(port_addr[BANK0 + b]);
        end else begin
          reads++;
          read_bank = b;
          read_addr = int'(port_addr[BANK0 + b]);
        end
        if (first_addr < 0) begin
          first_addr = int'(port_addr[BANK0 + b]);
        end else if (int'(port_addr[BANK0 + b]) != first_addr) begin
          same = 1'b0;
        end
      end
    end

    // Fill: the words of one line, each written once
    if (writes >= 2) begin
      int line;
      line = first_addr >> 2;
      if (reads != 0 || !same) begin
        macro_violation($sformatf("%0d bank writes and %0d reads at different addresses in one edge", writes, reads));
      end
      if (evict_active) begin
        macro_violation($sformatf("fill write during the eviction read of line %0d", evict_line));
        evict_active = 1'b0;
      end
      if (!fill_active) begin
        fill_active = 1'b1;
        fill_line = line;
        fill_words = '0;
      end else if (line != fill_line) begin
        macro_violation($sformatf("fill of line %0d began before the fill of line %0d had written every word", line,
                                  fill_line));
        fill_line = line;
        fill_words = '0;
      end
      for (int b = 0; b < 4; b++) begin
        if (port_enable[BANK0 + b] && port_write[BANK0 + b]) begin
          int word;
          word = b * 4 + (int'(port_addr[BANK0 + b]) & 3);
          if (fill_words[word]) begin
            macro_violation($sformatf("fill wrote word %0d of line %0d twice", word, line));
          end
          fill_words[word] = 1'b1;
        end
      end
      if (fill_words == '1) begin
        fills_written++;
        fill_active = 1'b0;
      end
      return;
    end

    // Eviction: all four banks read on four edges in a row, words 0 to 3 of one line
    if (reads == 4 && same) begin
      int line;
      int word;
      line = first_addr >> 2;
      word = first_addr & 3;
      if (fill_active) begin
        macro_violation($sformatf("eviction read during the fill of line %0d", fill_line));
      end
      if (word == 0) begin
        if (evict_active) begin
          macro_violation($sformatf("eviction read of line %0d stopped after %0d edges", evict_line, evict_next));
        end
        evict_active = 1'b1;
        evict_line = line;
        evict_next = 1;
      end else if (!evict_active || word != evict_next || line != evict_line || evict_edge != cycle - 1) begin
        macro_violation($sformatf("eviction read of line %0d word %0d out of order", line, word));
        evict_active = 1'b0;
      end else begin
        evict_next++;
      end
      evict_edge = cycle;
      if (evict_active && evict_next == 4) begin
        evictions_read++;
        last_evicted_line = line;
        evict_active = 1'b0;
      end
      return;
    end
    if (evict_active) begin
      macro_violation($sformatf("eviction read of line %0d stopped after %0d edges", evict_line, evict_next));
      evict_active = 1'b0;
    end
    if (reads == 0 && writes == 0) begin
      return;
    end

    // Pipeline: at most one S4 read and one S7 write
    if (fill_active) begin
      macro_violation($sformatf("bank access by a quad while the fill of line %0d holds the banks", fill_line));
    end
    if (reads > 1 || writes > 1) begin
      macro_violation($sformatf("%0d bank reads and %0d bank writes in one edge", reads, writes));
      return;
    end
    if (writes == 1) begin
      int slot;
      slot = int'((cycle - 3) % 4);
      if (read_edge[slot] != cycle - 3 || read_key[slot] != write_bank * 256 + write_addr) begin
        macro_violation($sformatf("bank%0d written at %h with no S4 read of that word three edges before", write_bank,
                                  8'(write_addr)));
      end
      pipe_writes[write_bank]++;
    end
    if (reads == 1) begin
      int  waiting;
      bit  matched;
      waiting = read_bank * 64 + (read_addr >> 4) * 4 + (read_addr & 3);
      matched = 1'b0;
      foreach (bank_waiting[waiting][i]) begin
        if (bank_waiting[waiting][i] <= cycle - READ_AFTER_ACCEPT) begin
          bank_waiting[waiting].delete(i);
          matched = 1'b1;
          break;
        end
      end
      if (!matched) begin
        macro_violation($sformatf("bank%0d read at %h with no accepted quad of that word waiting for its read",
                                  read_bank, 8'(read_addr)));
      end
      read_edge[int'(cycle % 4)] = cycle;
      read_key[int'(cycle % 4)] = read_bank * 256 + read_addr;
      pipe_reads++;
    end
  endfunction

  // A HiZ read two edges old is a bound write-back read when its write has come, else a flush scan read,
  // else the S1 or allocation read of a quad's tile.
  function automatic void hiz_resolve(longint oldest);
    while (hiz_pending.size() != 0 && hiz_pending[0].edge_seen <= oldest) begin
      hiz_read_t read;
      int        key;
      read = hiz_pending.pop_front();
      key = read.macro * 256 + read.addr;
      if (read.write_back) begin
        continue;
      end
      if (flush_window && !scan_read[key]) begin
        scan_read[key] = 1'b1;
        scan_unwritten[key] = 1'b1;
        scan_reads++;
        scan_count++;
        if (scan_count == FLUSH_WORDS) begin
          scans_done++;
          scan_count = 0;
          for (int w = 0; w < FLUSH_WORDS; w++) begin
            scan_read[w] = 1'b0;
          end
        end
      end else if (hiz_live.exists(key)) begin
        hiz_other_reads[read.macro]++;
      end else begin
        macro_violation($sformatf("hiz%0d read at word %0d, which no quad, allocation, bound write-back or flush asked for",
                                  read.macro, read.addr));
      end
    end
  endfunction

  // HiZ store: the sweep writes all four macros, everything else uses one macro an edge
  function automatic void macro_hiz_edge();
    int count;
    int macro;
    int first_addr;
    bit all_write;
    bit same;
    count = 0;
    macro = 0;
    first_addr = -1;
    all_write = 1'b1;
    same = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if (port_enable[HIZ0 + m]) begin
        count++;
        macro = m;
        all_write &= port_write[HIZ0 + m];
        if (first_addr < 0) begin
          first_addr = int'(port_addr[HIZ0 + m]);
        end else if (int'(port_addr[HIZ0 + m]) != first_addr) begin
          same = 1'b0;
        end
      end
    end

    if (count == 4 && all_write && same) begin
      if (first_addr == 0) begin
        if (sweep_next != 0) begin
          macro_violation($sformatf("HiZ sweep started again after address %0d", sweep_next - 1));
        end
        sweep_next = 1;
      end else if (first_addr == sweep_next && sweep_edge == cycle - 1) begin
        sweep_next++;
        if (sweep_next == 256) begin
          sweeps_done++;
          sweep_next = 0;
        end
      end else begin
        macro_violation($sformatf("HiZ sweep wrote address %0d out of order", first_addr));
        sweep_next = 0;
      end
      sweep_edge = cycle;
      hiz_resolve(cycle - 2);
      return;
    end
    if (sweep_next != 0) begin
      macro_violation($sformatf("HiZ sweep stopped at address %0d", sweep_next));
      sweep_next = 0;
    end
    if (count > 1) begin
      macro_violation($sformatf("%0d HiZ macros enabled in one edge outside the sweep", count));
      hiz_resolve(cycle - 2);
      return;
    end

    if (count == 1 && port_write[HIZ0 + macro]) begin
      bit found;
      int key;
      found = 1'b0;
      key = macro * 256 + first_addr;
      foreach (hiz_pending[i]) begin
        if (hiz_pending[i].edge_seen == cycle - 2 && hiz_pending[i].macro == macro && hiz_pending[i].addr == first_addr
            && !hiz_pending[i].write_back) begin
          hiz_pending[i].write_back = 1'b1;
          hiz_wb[macro]++;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        if (flush_window && scan_unwritten[key]) begin
          scan_unwritten[key] = 1'b0;
          flush_writes++;
        end else begin
          macro_violation($sformatf("hiz%0d written at word %0d with neither its bound write-back read two edges before nor a flush scan read",
                                    macro, first_addr));
        end
      end
    end
    hiz_resolve(cycle - 2);
    if (count == 1 && !port_write[HIZ0 + macro]) begin
      hiz_pending.push_back('{cycle, macro, first_addr, 1'b0});
    end
  endfunction

  // Staging buffers: every beat written once and read once, R beats in their order
  function automatic void macro_stage_edge();
    int addr;
    if (port_enable[STAGE_FILL]) begin
      addr = int'(port_addr[STAGE_FILL]);
      if (port_write[STAGE_FILL]) begin
        if (r_beats.size() == 0) begin
          macro_violation($sformatf("stage_fill written at %0d with no R beat taken for it", addr));
        end else begin
          int beat;
          beat = r_beats.pop_front();
          if ((addr & 7) != beat) begin
            macro_violation($sformatf("stage_fill took beat %0d of half %0d at address %0d", beat % 4, beat / 4, addr));
          end
        end
        if (fill_staged[addr]) begin
          macro_violation($sformatf("stage_fill beat at %0d written again before the fill read it", addr));
        end
        fill_staged[addr] = 1'b1;
        fill_stage_writes++;
      end else begin
        if (!fill_staged[addr]) begin
          macro_violation($sformatf("stage_fill read at %0d, which holds no beat waiting for the banks", addr));
        end
        fill_staged[addr] = 1'b0;
        fill_stage_reads++;
      end
    end
    if (port_enable[STAGE_EVICT]) begin
      addr = int'(port_addr[STAGE_EVICT]);
      if (port_write[STAGE_EVICT]) begin
        evict_staged[addr] = 1'b1;
        evict_stage_writes++;
      end else begin
        if (!evict_staged[addr]) begin
          macro_violation($sformatf("stage_evict read at %0d, which holds no beat of a write-back", addr));
        end
        evict_staged[addr] = 1'b0;
        evict_stage_reads++;
      end
    end
  endfunction

  // While the core is held in reset the frozen RTL writes the sweep's first word in every cycle, which is
  // allowed and counted. Every other macro is idle.
  function automatic void macro_reset_edge(bit held);
    bit sweep_write;
    int addr;
    sweep_write = 1'b1;
    addr = int'(port_addr[HIZ0]);
    for (int m = 0; m < 4; m++) begin
      sweep_write &= port_enable[HIZ0 + m] && port_write[HIZ0 + m] && int'(port_addr[HIZ0 + m]) == addr;
    end
    if (sweep_write) begin
      if (addr == 0 && sweep_next == 1 && sweep_edge == cycle - 1) begin
        reset_sweep_writes++;
      end
      sweep_next = (addr + 1) % 256;
      sweep_edge = cycle;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (held && port_enable[m] && !(sweep_write && addr == 0 && m < BANK0)) begin
        macro_violation($sformatf("%s enabled while the core is held in reset", macro_names[m]));
      end
    end
    fill_active = 1'b0;
    evict_active = 1'b0;
    hiz_pending.delete();
  endfunction

  // The enables seen at an edge were set by the state after the edge before, so the reset is taken from there.
  function automatic void macro_edge();
    bit maybe_then;
    bit sure_then;
    maybe_then = macro_held_last;
    sure_then = macro_sure_last;
    macro_held_last = held_maybe(core_track);
    macro_sure_last = held_sure(core_track);
    if (!core_track.ever) begin
      return;
    end
    if (maybe_then || held_maybe(core_track)) begin
      macro_reset_edge(sure_then);
      return;
    end

    for (int m = 0; m < MACROS; m++) begin
      if (port_unknown[m]) begin
        macro_violation($sformatf("%s enable, write or address unknown", macro_names[m]));
      end
      if (port_enable[m]) begin
        if (macro_quiet) begin
          macro_violation($sformatf("%s enabled at address %h while the unit is idle", macro_names[m], port_addr[m]));
        end
        if (m >= BANK0 && sweep_next != 0) begin
          macro_violation($sformatf("%s enabled during the HiZ sweep", macro_names[m]));
        end
      end
    end
    macro_bank_edge();
    macro_hiz_edge();
    macro_stage_edge();
  endfunction

  // AXI beats as the unit takes them. The unit may take a beat in the edges after rst_n falls, which the L2
  // model no longer counts, so the port is read here whatever the reset.
  always @(posedge clk) begin
    if (core_track.ever) begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        int surface;
        int tile;
        int half;
        ar_halves.push_back(int'(axi_araddr[7]));
        if (axi_araddr[7] == 1'b0) begin
          fills_asked++;
          if (l2.locate(axi_araddr, surface, tile, half)) begin
            hiz_fills[hiz_macro_of_tile(tile)]++;
          end
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        r_beats.push_back((ar_halves.size() != 0 ? ar_halves[0] : 0) * 4 + r_beat_count);
        r_beat_count++;
        if (r_beat_count == 4) begin
          r_beat_count = 0;
          if (ar_halves.size() != 0) begin
            void'(ar_halves.pop_front());
          end
        end
      end
    end
  end

  // Accesses of the edge, taken from the models half a cycle later
  always @(negedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      port_enable[m] = 1'b0;
      port_unknown[m] = 1'b0;
      port_write[m] = 1'b0;
      port_addr[m] = '0;
    end
    while (fakeram_256x128_ports::accesses.size() != 0) begin
      fakeram_256x128_ports::access_t access;
      int                             m;
      access = fakeram_256x128_ports::accesses.pop_front();
      m = macro_of_large[access.unit];
      if (m < 0) begin
        continue;
      end
      port_enable[m] = access.enable === 1'b1;
      port_unknown[m] = $isunknown({access.enable, access.write, access.addr});
      port_write[m] = access.write === 1'b1;
      port_addr[m] = access.addr;
    end
    while (fakeram7_64x256_ports::accesses.size() != 0) begin
      fakeram7_64x256_ports::access_t access;
      int                             m;
      access = fakeram7_64x256_ports::accesses.pop_front();
      m = macro_of_small[access.unit];
      if (m < 0) begin
        continue;
      end
      port_enable[m] = access.enable === 1'b1;
      port_unknown[m] = $isunknown({access.enable, access.write, access.addr});
      port_write[m] = access.write === 1'b1;
      port_addr[m] = {2'b00, access.addr};
    end
    if (macro_check_on) begin
      macro_edge();
    end
  end

  initial begin
    macro_check_on = 1'b0;
    macro_quiet = 1'b0;
    macro_held_last = 1'b0;
    macro_sure_last = 1'b0;
    sweep_next = 0;
    sweep_edge = 0;
    last_evicted_line = -1;
    hiz_extra_reads = 0;
    reset_sweep_writes = 0;
    r_beat_count = 0;
    macro_restart();
    @(negedge clk);
    macro_find();
  end

  function automatic bit ring_write_pending();
    foreach (ring_requests[i]) begin
      if (ring_requests[i].write) begin
        return 1'b1;
      end
    end
    foreach (flights[i]) begin
      if (flights[i].from_test && flights[i].write) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // At an idle point every access asked for since the last one has been made, and nothing more.
  function automatic void macro_checkpoint(logic [31:0] rejected, logic [31:0] trivial);
    int evictions;
    int words;
    int most;
    int least;
    hiz_resolve(cycle);
    if (fill_active) begin
      macro_violation($sformatf("the fill of line %0d left words unwritten", fill_line));
    end
    evictions = 0;
    for (int m = 0; m < 4; m++) begin
      evictions += wb_tiles[m];
    end
    for (int b = 0; b < 4; b++) begin
      if (pipe_writes[b] != bank_writers[b]) begin
        macro_violation($sformatf("bank%0d took %0d S7 writes for %0d quads that write a pixel", b, pipe_writes[b],
                                  bank_writers[b]));
      end
    end
    // Every covered quad reads its bank once, unless the HiZ test rejects it or lets it skip the cache.
    most = covered_quads - int'(rejected - rejected_seen);
    least = write_off_quads == 0 ? most : most - int'(trivial - trivial_seen);
    if (write_off_quads == covered_quads) begin
      most = least;
    end
    if (pipe_reads < least || pipe_reads > most) begin
      macro_violation($sformatf("%0d bank reads by quads, expected %0d to %0d for %0d covered quads (%0d with depth write off), %0d rejected and %0d trivially accepted",
                                pipe_reads, least, most, covered_quads, write_off_quads, rejected - rejected_seen,
                                trivial - trivial_seen));
    end
    rejected_seen = rejected;
    trivial_seen = trivial;
    if (evictions_read != evictions) begin
      macro_violation($sformatf("%0d eviction reads of the banks for %0d dirty write-backs", evictions_read,
                                evictions));
    end
    if (fills_written != fills_asked) begin
      macro_violation($sformatf("%0d fills wrote the banks for %0d tiles read from L2", fills_written, fills_asked));
    end
    if (r_beats.size() != 0 || fill_stage_reads != fill_stage_writes) begin
      macro_violation($sformatf("stage_fill took %0d beats and gave %0d to the banks, %0d R beats not staged",
                                fill_stage_writes, fill_stage_reads, r_beats.size()));
    end
    if (evict_stage_writes != 4 * evictions + 8 * wb_raw || evict_stage_reads != 4 * evictions + 4 * wb_raw) begin
      macro_violation($sformatf("stage_evict took %0d writes and %0d reads for %0d write-backs, %0d of them raw",
                                evict_stage_writes, evict_stage_reads, evictions, wb_raw));
    end
    for (int a = 0; a < 64; a++) begin
      if (fill_staged[a] || evict_staged[a]) begin
        macro_violation($sformatf("staging beat at %0d written and never read (fill %0d, evict %0d)", a,
                                  fill_staged[a], evict_staged[a]));
        break;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (hiz_wb[m] != wb_tiles[m]) begin
        macro_violation($sformatf("hiz%0d took %0d bound write-backs for %0d dirty write-backs of its tiles", m,
                                  hiz_wb[m], wb_tiles[m]));
      end
    end
    if (scans_done != flushes_taken || scan_count != 0) begin
      macro_violation($sformatf("%0d flushes read %0d HiZ words", flushes_taken, scan_reads));
    end
    words = clear_words.size();
    if (flush_writes != words) begin
      macro_violation($sformatf("the flush wrote %0d HiZ words for %0d words with cleared entries", flush_writes,
                                words));
    end
    if (sweeps_done != sweeps_due || sweep_next != 0) begin
      macro_violation($sformatf("%0d HiZ sweeps for %0d core resets and clears", sweeps_done, sweeps_due));
    end
    for (int m = 0; m < 4; m++) begin
      if (hiz_other_reads[m] < hiz_quads[m] + hiz_fills[m]) begin
        macro_violation($sformatf("hiz%0d read %0d times for %0d quads and %0d fills", m, hiz_other_reads[m],
                                  hiz_quads[m], hiz_fills[m]));
      end
      hiz_extra_reads += hiz_other_reads[m] - hiz_quads[m] - hiz_fills[m];
    end
    macro_interval_clear();
    macro_quiet = 1'b1;
  endfunction


  // RING MASTER
  typedef struct {
    bit          write;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
    longint      due;
    bit          from_test;
    int          id;
  } flight_t;

  typedef struct {
    bit          write;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
    int          id;
  } request_t;

  flight_t     flights [$];
  int          ring_background_pct;
  request_t    ring_requests [$];
  int          ring_next_id;
  int          ring_result_hop [int];
  logic [31:0] ring_result_data [int];
  longint      ring_issue_edge [int];

  always @(negedge clk_ring) begin
    flight_t flight;
    if (ring_requests.size() != 0) begin
      request_t request;
      request = ring_requests.pop_front();
      flight.write = request.write;
      flight.hop = request.hop;
      flight.addr = request.addr;
      flight.data = request.data;
      flight.due = ring_cycle + 5;
      flight.from_test = 1'b1;
      flight.id = request.id;
      flights.push_back(flight);
      ring_issue_edge[request.id] = ring_cycle;
      master_valid <= 1'b1;
      master_write <= request.write;
      master_hop <= request.hop;
      master_addr <= request.addr;
      master_data <= request.data;
    end else if (ring_background_pct > 0 && chance(ring_background_pct)) begin
      // Other nodes' traffic: hop 0, 1 and 3 end at a model node, 4 to 13 pass every node.
      case (pick(0, 3))
        0: flight.hop = 4'd0;
        1: flight.hop = 4'd1;
        2: flight.hop = 4'd3;
        default: flight.hop = 4'(pick(4, 13));
      endcase
      flight.write = 1'($urandom);
      flight.addr = 8'($urandom);
      flight.data = $urandom;
      flight.due = ring_cycle + 5;
      flight.from_test = 1'b0;
      flight.id = -1;
      flights.push_back(flight);
      master_valid <= 1'b1;
      master_write <= flight.write;
      master_hop <= flight.hop;
      master_addr <= flight.addr;
      master_data <= flight.data;
    end else begin
      master_valid <= 1'b0;
      master_write <= 1'($urandom);
      master_hop <= 4'($urandom);
      master_addr <= 8'($urandom);
      master_data <= $urandom;
    end
  end

  // DUT RING NODE CHECKER
  logic        seen_valid;
  logic        seen_write;
  logic [3:0]  seen_hop;
  logic [7:0]  seen_addr;
  logic [31:0] seen_data;
  bit          node_held_then;      // node held at the edge that took the seen packet
  bit          node_maybe_then;
  bit          core_held_then;      // core reset as the ring domain saw it then
  bit          core_maybe_then;
  bit          node_ready_then;
  int          ring_settled;        // edges since the ring reset first acted
  int          pushes;              // node push count as the bench knows it
  int          pushes_since_answer;
  int          pushes_since_idle;
  bit          pushes_sure;
  longint      last_push_edge;
  longint      last_reset_edge;
  longint      shadow_window_end;
  bit          ring_held_history [16];
  int          history_in [16];
  int          history_out [16];
  int          history_fills [16];
  int          command_pushes;

  // Entry of a 16-edge history
  function automatic int slot(longint edge_number);
    return int'(edge_number & 64'd15);
  endfunction

  // A read is answered only once this write has completed, so the register is then known again.
  function automatic void cfg_pushed(int r, logic [31:0] value);
    if (!cfg_unsure[r] && cfg_choices[r].size() == 0) begin
      cfg_choices[r].push_back(cfg[r]);
    end
    cfg_choices[r].push_back(value);
    cfg_unsure[r] = 1'b0;
    cfg[r] = value;
  endfunction

  function automatic void push_taken(logic [7:0] addr, logic [31:0] data, longint edge_taken);
    if (verbose) begin
      note($sformatf("unit took ring write %h = %h, push %0d", addr, data, pushes + 1));
    end
    pushes++;
    pushes_since_answer++;
    pushes_since_idle++;
    pushes_since_core_reset++;
    last_push_edge = edge_taken;
    macro_quiet = 1'b0;
    case (addr)
      REG_CONTROL:     cfg_pushed(0, data);
      REG_CLEAR_DEPTH: cfg_pushed(1, data);
      REG_BASE_LO:     cfg_pushed(2, data);
      REG_BASE_HI:     cfg_pushed(3, data);
      REG_COMMAND: begin
        command_pushes++;
        macro_command_taken(data[1:0]);
      end
      REG_ERROR_CLEAR: begin
        if (data[3]) begin
          sticky_read_error = 1'b0;
        end
        if (data[4]) begin
          sticky_write_error = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_cfg_read(int r, logic [31:0] value, logic [31:0] mask);
    if (cfg_unsure[r]) begin
      bit known;
      known = 1'b0;
      for (int i = 0; i < cfg_choices[r].size(); i++) begin
        if ((cfg_choices[r][i] & mask) == value) begin
          known = 1'b1;
          cfg[r] = cfg_choices[r][i];
        end
      end
      if (!known) begin
        fail($sformatf("register %0d reads %h, none of the values written before the ring reset", r, value));
      end
      cfg_unsure[r] = 1'b0;
      cfg_choices[r].delete();
    end else if (value !== (cfg[r] & mask)) begin
      fail($sformatf("register %0d reads %h, expected %h", r, value, cfg[r] & mask));
    end
  endfunction

  function automatic void read_answered(logic [7:0] addr, logic [31:0] value, bit in_window, bit core_window);
    int old;
    old = slot(ring_cycle - 10);
    pushes_since_answer = 0;
    if (addr == REG_STATUS && value[0]) begin
      pushes_since_idle = 0;
      for (int r = 0; r < 4; r++) begin
        if (!cfg_unsure[r]) begin
          cfg_choices[r].delete();
        end
      end
    end
    if (addr == REG_STATUS && core_window && value[0]) begin
      fail("STATUS reads idle while the core reset is in progress");
    end
    case (addr)
      REG_CONTROL, REG_CLEAR_DEPTH, REG_BASE_LO, REG_BASE_HI: begin
        if (!in_window) begin
          case (addr)
            REG_CONTROL:     check_cfg_read(0, value, 32'h0000_001F);
            REG_CLEAR_DEPTH: check_cfg_read(1, value, 32'hFFFF_FFFF);
            REG_BASE_LO:     check_cfg_read(2, value, 32'hFFFF_FF00);
            default:         check_cfg_read(3, value, 32'h0000_00FF);
          endcase
        end
      end
      REG_STATUS: begin
        if (value[31:5] != 27'd0) begin
          fail($sformatf("STATUS reads %h, bits 31:5 set", value));
        end
      end
      REG_QUADS_IN: begin
        if (!in_window && (value > model_quads_in || value < history_in[old])) begin
          fail($sformatf("QUADS_IN reads %0d, expected %0d to %0d", value, history_in[old], model_quads_in));
        end
      end
      REG_QUADS_REJECTED: begin
        if (!in_window && value > bound_rejected) begin
          fail($sformatf("QUADS_REJECTED reads %0d, above the %0d quads that had no passing pixel", value,
                         bound_rejected));
        end
      end
      REG_QUADS_TRIVIAL: begin
        if (!in_window && value > bound_trivial) begin
          fail($sformatf("QUADS_TRIVIAL reads %0d, above the %0d quads that passed whole", value, bound_trivial));
        end
      end
      REG_QUADS_OUT: begin
        if (!in_window && (value > model_quads_pass || value < history_out[old])) begin
          fail($sformatf("QUADS_OUT reads %0d, expected %0d to %0d", value, history_out[old], model_quads_pass));
        end
      end
      REG_LINE_MISSES: begin
        if (!in_window && value < history_fills[old]) begin
          fail($sformatf("LINE_MISSES reads %0d, below the %0d fills seen", value, history_fills[old]));
        end
      end
      REG_LINE_EVICTIONS: ;
      REG_WRITES_DONE: begin
        if (!in_window && pushes_sure && value != pushes) begin
          fail($sformatf("WRITES_DONE reads %0d with no write pending, the node pushed %0d", value, pushes));
        end
        if (!in_window && !pushes_sure) begin
          pushes = value;
          pushes_sure = 1'b1;
        end
      end
      default: begin
        if (value != 32'd0) begin
          fail($sformatf("register %h reads %h, expected 0", addr, value));
        end
      end
    endcase
  endfunction

  always @(posedge clk_ring) begin
    bit node_held_now;
    bit node_maybe_now;
    bit core_held_now;
    bit core_maybe_now;
    bit any_window;
    bit core_window;
    ring_cycle++;
    track_reset(ring_track, rst_ring_n, rst_ring_fall_time, rst_ring_rise_time);
    if (verbose && (ring_track.low || ring_track.high_edges < 6)) begin
      note($sformatf("ring reset edge: low %0d low_edges %0d high_edges %0d close %0d/%0d", ring_track.low, ring_track.low_edges, ring_track.high_edges, ring_track.fall_close, ring_track.rise_close));
    end
    track_reset(ring_core_track, rst_n, rst_n_fall_time, rst_n_rise_time);
    node_held_now = held_sure(ring_track);
    node_maybe_now = held_maybe(ring_track);
    core_held_now = held_sure(ring_core_track);
    core_maybe_now = held_maybe(ring_core_track);

    // Either reset clears the push count, the completed count and the shadow.
    if (node_maybe_now || core_maybe_now || ring_track.low || ring_core_track.low) begin
      last_reset_edge = ring_cycle;
      shadow_window_end = ring_cycle + 16;
    end
    if (node_maybe_now || core_maybe_now) begin
      pushes = 0;
      pushes_since_answer = 0;
      pushes_since_idle = 0;
      pushes_sure = node_held_now || core_held_now;
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < cfg_choices[r].size(); i++) begin
          if (cfg_choices[r][i] !== cfg[r] && !core_maybe_now) begin
            cfg_unsure[r] = 1'b1;
          end
        end
      end
      if (verbose) begin
        note($sformatf("ring-side reset edge: node %0d/%0d core %0d/%0d, push count cleared", node_held_now,
                       node_maybe_now, core_held_now, core_maybe_now));
      end
    end
    any_window = ring_cycle <= shadow_window_end;
    core_window = core_maybe_now || ring_core_track.low
                  || (ring_core_track.ever && since_end(ring_core_track) >= 0 && since_end(ring_core_track) < 16);

    // What the node sends now follows from the packet it took at the previous edge.
    if (node_held_then) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring node is held in reset");
      end
    end else if (node_ready_then && !node_maybe_then) begin
      if (seen_valid !== 1'b1) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring node sent a packet it never received");
        end
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring node lost a packet (hop %0d addr %h)", seen_hop, seen_addr));
      end else if (ring_out_addr !== seen_addr) begin
        fail($sformatf("ring packet address changed from %h to %h", seen_addr, ring_out_addr));
      end else if (seen_hop == 4'd14 || seen_hop == 4'd15) begin
        if (ring_out_hop !== seen_hop || ring_out_write !== seen_write || ring_out_data !== seen_data) begin
          fail($sformatf("ring packet with hop %0d not passed unchanged", seen_hop));
        end
      end else if (seen_hop != 4'd0) begin
        if (ring_out_hop !== seen_hop - 4'd1 || ring_out_write !== seen_write || ring_out_data !== seen_data) begin
          fail($sformatf("ring packet with hop %0d left as hop %0d", seen_hop, ring_out_hop));
        end
      end else if (seen_write) begin
        if (ring_out_write !== 1'b1 || ring_out_data !== seen_data) begin
          fail("ring write changed by the node");
        end else if (ring_out_hop == 4'd15) begin
          if (core_held_then) begin
            fail($sformatf("ring write to %h taken while the core is in reset", seen_addr));
          end
          push_taken(seen_addr, seen_data, ring_cycle - 1);
        end else if (ring_out_hop == 4'd14) begin
          if (!core_maybe_then && pushes_since_idle < 8 && !any_window) begin
            fail($sformatf("ring write to %h refused with the FIFO not full and the core out of reset",
                           seen_addr));
          end
        end else begin
          fail($sformatf("ring write taken with hop %0d", ring_out_hop));
        end
      end else begin
        if (ring_out_hop == 4'd15) begin
          if (ring_out_write !== 1'b0) begin
            fail("ring read answered with write set");
          end
          if (last_push_edge >= ring_cycle - 2 && last_reset_edge < last_push_edge) begin
            fail($sformatf("ring read of %h answered one cycle after a write of this node", seen_addr));
          end
          read_answered(seen_addr, ring_out_data, any_window, core_window);
        end else if (ring_out_hop == 4'd14) begin
          if (ring_out_write !== 1'b0 || ring_out_data !== seen_data) begin
            fail("refused ring read changed by the node");
          end
          if (pushes_since_answer == 0 && !any_window && !core_maybe_then) begin
            fail($sformatf("ring read of %h refused with no write of this node pending", seen_addr));
          end
        end else begin
          fail($sformatf("ring read answered with hop %0d", ring_out_hop));
        end
      end
    end

    seen_valid = ring_in_valid;
    seen_write = ring_in_write;
    seen_hop = ring_in_hop;
    seen_addr = ring_in_addr;
    seen_data = ring_in_data;
    node_held_then = node_held_now;
    node_maybe_then = node_maybe_now;
    core_held_then = core_held_now;
    core_maybe_then = core_maybe_now;
    node_ready_then = ring_track.ever;
    if (ring_track.ever && ring_settled < 100) begin
      ring_settled++;
    end
    ring_held_history[slot(ring_cycle)] = node_maybe_now || ring_track.low;
    history_in[slot(ring_cycle)] = model_quads_in;
    history_out[slot(ring_cycle)] = model_quads_out;
    history_fills[slot(ring_cycle)] = l2.fills;

    // Returns to the master
    if (flights.size() != 0 && flights[0].due == ring_cycle) begin
      flight_t flight;
      bit      lost_allowed;
      flight = flights.pop_front();
      lost_allowed = 1'b0;
      for (int back = 1; back <= 4; back++) begin
        if (ring_held_history[slot(ring_cycle - longint'(back))]) begin
          lost_allowed = 1'b1;
        end
      end
      if (return_valid !== 1'b1) begin
        if (!lost_allowed) begin
          if (verbose) begin
            for (int back = 0; back <= 5; back++) begin
              note($sformatf("held history %0d edges back (slot %0d): %0d", back, slot(ring_cycle - longint'(back)),
                             ring_held_history[slot(ring_cycle - longint'(back))]));
            end
          end
          fail($sformatf("ring packet (hop %0d addr %h) never came back", flight.hop, flight.addr));
        end
      end else if (return_addr !== flight.addr || return_write !== (flight.write && !(flight.hop == HOP_DUT
                   && return_hop == 4'd15 && !flight.write))) begin
        fail($sformatf("ring packet came back with address %h write %b", return_addr, return_write));
      end else if (!flight.from_test) begin
        if (flight.hop >= 4'd4) begin
          if (return_hop !== flight.hop - 4'd4 || return_data !== flight.data) begin
            fail($sformatf("passing ring packet came back with hop %0d (sent %0d)", return_hop, flight.hop));
          end
        end else if (return_hop != 4'd14 && return_hop != 4'd15) begin
          fail($sformatf("ring packet for another node came back with hop %0d", return_hop));
        end else if ((flight.write || return_hop == 4'd14) && return_data !== flight.data) begin
          fail("ring packet for another node came back with its data changed");
        end
      end
      if (flight.from_test) begin
        ring_result_data[flight.id] = return_data;
        ring_result_hop[flight.id] = return_valid === 1'b1 ? int'(return_hop) : -1;
      end
    end else if (return_valid === 1'b1 && ring_settled >= 3 && !(flights.size() != 0 && flights[0].due < ring_cycle)) begin
      fail("ring master received a packet it never sent");
    end
  end

  // L2 IMAGE
  function automatic void fill_surface(int surface);
    for (int t = 0; t < TILES; t++) begin
      tile_depths_t pixels;
      tile_beats_t  beats;
      bit           compressed;
      int           kind;
      kind = pick(0, 9);
      for (int g = 0; g < 8; g++) begin
        logic [31:0] base;
        base = pick_depth(32'h3E99_0000, 32'h3F7F_0000);
        for (int j = 0; j < 8; j++) begin
          case (kind)
            0, 1, 2, 3: pixels[8 * g + j] = base + 32'(pick(0, 4095));
            4, 5, 6:    pixels[8 * g + j] = pick_depth(32'h3E99_0000, DEPTH_ONE);
            7, 8:       pixels[8 * g + j] = base + 32'(pick(0, 4095));
            default:    pixels[8 * g + j] = DEPTH_ONE;
          endcase
        end
      end
      encode_tile(pixels, compressed, beats);
      // Some compressible tiles stand raw in L2, which a fill must take as well.
      if (kind == 7 || kind == 8) begin
        for (int b = 0; b < 8; b++) begin
          for (int j = 0; j < 8; j++) begin
            beats[b][32 * j +: 32] = pixels[8 * b + j];
          end
        end
      end
      l2.put_tile(surface, t, beats);
    end
  endfunction

  // TEST PROGRAM
  // Kept in a class so that each sequence is compiled once and not copied into every caller.
  class zrop_tests;

    function automatic void start_section(string name);
      section = name;
      note("start");
    endfunction

    // RING ACCESS TASKS
    function automatic int ring_post(bit write, logic [3:0] hop, logic [7:0] addr, logic [31:0] data);
      request_t request;
      request.write = write;
      request.hop = hop;
      request.addr = addr;
      request.data = data;
      request.id = ring_next_id;
      ring_next_id++;
      if (write && hop == HOP_DUT) begin
        macro_quiet = 1'b0;
      end
      ring_requests.push_back(request);
      return request.id;
    endfunction

    task automatic ring_collect(input int id, output int hop_back, output logic [31:0] data_back);
      wait (ring_result_hop.exists(id));
      hop_back = ring_result_hop[id];
      data_back = ring_result_data[id];
      ring_result_hop.delete(id);
      ring_result_data.delete(id);
      ring_issue_edge.delete(id);
    endtask

    task automatic ring_op(input bit write, input logic [3:0] hop, input logic [7:0] addr, input logic [31:0] data,
                           output int hop_back, output logic [31:0] data_back);
      int id;
      id = ring_post(write, hop, addr, data);
      ring_collect(id, hop_back, data_back);
    endtask

    task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
      int          hop_back;
      logic [31:0] data_back;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        ring_op(1'b1, HOP_DUT, addr, data, hop_back, data_back);
        if (hop_back == 15) begin
          return;
        end
      end
      fail($sformatf("ring write to %h never taken", addr));
    endtask

    task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
      int hop_back;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        ring_op(1'b0, HOP_DUT, addr, 32'h0, hop_back, value);
        if (hop_back == 15) begin
          return;
        end
      end
      fail($sformatf("ring read of %h never answered", addr));
    endtask

    // Wait until every quad sent so far has been taken
    task automatic wait_sent();
      int waited;
      waited = 0;
      while (rast_queue.size() != 0 || rast_valid === 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > 200000) begin
          fail("rasterizer queue never drained");
          return;
        end
      end
    endtask

    task automatic pause_rasterizer();
      rast_pause = 1'b1;
      while (rast_valid === 1'b1) begin
        @(posedge clk);
      end
      @(negedge clk);
    endtask

    // Idle as the front end sees it: a fresh write, then STATUS until it reads idle
    task automatic sync_idle();
      logic [31:0] status;
      int          waited;
      longint      drained_from;
      drained_from = cycle;
      ring_write(REG_ERROR_CLEAR, 32'h0);
      for (int attempt = 0; attempt < 3000; attempt++) begin
        ring_read(REG_STATUS, status);
        if (status[0]) begin
          break;
        end
        if (attempt == 2999) begin
          fail("unit never reported idle");
        end
      end
      waited = 0;
      while (outstanding_quads() != 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (outstanding_quads() != 0) begin
        fail($sformatf("%0d predicted quads never dispatched, first x %0d y %0d coverage %b", outstanding_quads(),
                       expected[0].x, expected[0].y, expected[0].coverage));
      end

      // The write above drained the unit, so with no quad or write after it the unit stays idle.
      if (last_accept_cycle <= drained_from && !ring_write_pending() && rst_n === 1'b1 && since_end(core_track) > 0
          && !core_resync_due) begin
        logic [31:0] rejected;
        logic [31:0] trivial;
        rejected = rejected_seen;
        trivial = trivial_seen;
        if (covered_quads != 0) begin
          ring_read(REG_QUADS_REJECTED, rejected);
          ring_read(REG_QUADS_TRIVIAL, trivial);
        end
        macro_checkpoint(rejected, trivial);
      end
    endtask

    task automatic quiet();
      wait_sent();
      sync_idle();
    endtask

    task automatic set_control(logic [2:0] func, bit write, bit hiz);
      pause_rasterizer();
      ring_write(REG_CONTROL, {27'd0, hiz, write, func});
      sync_idle();
      rast_pause = 1'b0;
    endtask

    task automatic write_when_idle(logic [7:0] addr, logic [31:0] value);
      pause_rasterizer();
      ring_write(addr, value);
      sync_idle();
      rast_pause = 1'b0;
    endtask

    task automatic set_clear_depth(logic [31:0] value);
      pause_rasterizer();
      ring_write(REG_CLEAR_DEPTH, value);
      sync_idle();
      rast_pause = 1'b0;
    endtask

    // IMAGE CHECK
    function automatic int compare_image();
      int bad;
      bad = 0;
      for (int t = 0; t < TILES; t++) begin
        tile_beats_t  beats;
        tile_depths_t stored;
        tile_depths_t wanted;
        l2.get_tile(l2.active_surface, t, beats);
        decode_tile(beats, stored);
        model_tile(t, wanted);
        for (int p = 0; p < TILE_PIXELS; p++) begin
          if (stored[p] !== wanted[p]) begin
            if (bad < 8) begin
              fail($sformatf("L2 tile %0d pixel %0d holds %h, the model %h", t, p, stored[p], wanted[p]));
            end
            bad++;
            break;
          end
        end
        if (tile_written[t] && bad == 0) begin
          bit          compressed;
          tile_beats_t canonical;
          encode_tile(wanted, compressed, canonical);
          for (int b = 0; b < (compressed ? 4 : 8); b++) begin
            if (beats[b] !== canonical[b]) begin
              fail($sformatf("L2 tile %0d beat %0d is not the %s form of its depths", t, b,
                             compressed ? "compressed" : "raw"));
              bad++;
              break;
            end
          end
        end
        tile_written[t] = 1'b0;
      end
      return bad;
    endfunction

    task automatic command(logic [1:0] code);
      pause_rasterizer();
      ring_write(REG_COMMAND, {30'd0, code});
      sync_idle();
      case (code)
        CMD_CLEAR: model_clear();
        CMD_INVALIDATE: model_invalidate();
        CMD_FLUSH: begin
          int bad;
          foreach (tile_cleared[t]) begin
            if (tile_cleared[t]) begin
              fail($sformatf("flush left tile %0d marked cleared without writing it", t));
              break;
            end
          end
          if (l2.busy()) begin
            fail("flush completed with AXI bursts outstanding");
          end
          bad = compare_image();
          if (bad != 0) begin
            fail($sformatf("%0d tiles in L2 differ from the model after the flush", bad));
          end
        end
        default: ;
      endcase
      rast_pause = 1'b0;
    endtask

    // Counters and STATUS once the unit is idle
    task automatic check_counters();
      logic [31:0] value;
      logic [31:0] status;
      ring_read(REG_QUADS_IN, value);
      if (value != model_quads_in) begin
        fail($sformatf("QUADS_IN %0d, accepted %0d", value, model_quads_in));
      end
      ring_read(REG_QUADS_OUT, value);
      if (value != model_quads_out) begin
        fail($sformatf("QUADS_OUT %0d, dispatched %0d", value, model_quads_out));
      end
      ring_read(REG_LINE_EVICTIONS, value);
      if (value != model_evictions) begin
        fail($sformatf("LINE_EVICTIONS %0d, dirty write-backs seen %0d (clear tiles %0d)", value, model_evictions,
                       clear_tile_writes));
      end
      ring_read(REG_LINE_MISSES, value);
      if (value < l2.fills || value > l2.fills + cleared_tile_quads) begin
        fail($sformatf("LINE_MISSES %0d, fills %0d, quads on cleared tiles %0d", value, l2.fills,
                       cleared_tile_quads));
      end
      ring_read(REG_QUADS_REJECTED, value);
      if (value > bound_rejected) begin
        fail($sformatf("QUADS_REJECTED %0d above %0d", value, bound_rejected));
      end
      ring_read(REG_QUADS_TRIVIAL, value);
      if (value > bound_trivial) begin
        fail($sformatf("QUADS_TRIVIAL %0d above %0d", value, bound_trivial));
      end

      ring_read(REG_STATUS, status);
      if (status != {27'd0, sticky_write_error, sticky_read_error, 3'b001}) begin
        fail($sformatf("STATUS %h when idle, expected %h", status,
                       {27'd0, sticky_write_error, sticky_read_error, 3'b001}));
      end
      ring_read(REG_WRITES_DONE, value);
      if (value != pushes) begin
        fail($sformatf("WRITES_DONE %0d, writes pushed %0d", value, pushes));
      end
    endtask

    task automatic read_counter(logic [7:0] addr, output int value);
      logic [31:0] word;
      ring_read(addr, word);
      value = int'(word);
    endtask

    // QUAD BUILDERS
    function automatic quad_t make_quad(int tile, int q, logic [31:0] d0, logic [31:0] d1, logic [31:0] d2,
                                        logic [31:0] d3, logic [3:0] coverage);
      quad_t quad;
      quad.x = tile_x(tile) + 8'(q % 4);
      quad.y = tile_y(tile) + 8'(q / 4);
      quad.depth = {d3, d2, d1, d0};
      quad.coverage = coverage;
      quad.prim = 16'($urandom);
      return quad;
    endfunction

    task automatic send(quad_t quad, bit timed = 1'b0);
      rast_item_t item;
      item.quad = quad;
      item.timed = timed;
      rast_queue.push_back(item);
    endtask

    task automatic send_flat(int tile, int q, logic [31:0] depth, logic [3:0] coverage, bit timed = 1'b0);
      send(make_quad(tile, q, depth, depth, depth, depth, coverage), timed);
    endtask

    // Random quad on one of the given tiles, depths around the stored ones so that both outcomes occur
    task automatic send_random(int tile, int spread_pct);
      logic [31:0] depths [4];
      int          q;
      q = pick(0, 15);
      for (int i = 0; i < 4; i++) begin
        int roll;
        roll = pick(0, 99);
        if (roll < 5) begin
          depths[i] = $urandom;                          // anything, clamped
        end else if (roll < 30) begin
          // On the stored depth or one step off it, so that any error in a stored depth changes a result
          depths[i] = clamp_depth(pixel_value(tile * TILE_PIXELS + q * 4 + i) + 32'($signed(pick(-1, 1))));
        end else if (roll < 50) begin
          depths[i] = pick_depth(32'h0, DEPTH_ONE);
        end else begin
          logic [31:0] around;
          around = pixel_value(tile * TILE_PIXELS + q * 4 + i);
          depths[i] = clamp_depth(around + 32'($signed(pick(-spread_pct * 40, spread_pct * 40))));
        end
      end
      send(make_quad(tile, q, depths[0], depths[1], depths[2], depths[3], 4'(pick(1, 15))));
    endtask

    // RESETS
    task automatic core_reset_for(real length_ns);
      set_core_reset(1'b0);
      #(length_ns);
      set_core_reset(1'b1);
    endtask

    task automatic ring_reset_for(real length_ns);
      set_ring_reset(1'b0);
      #(length_ns);
      set_ring_reset(1'b1);
    endtask

    // Wait until the core reset has ended and the sweep is over
    task automatic wait_core_ready();
      int waited;
      waited = 0;
      while (!(rst_n === 1'b1 && since_end(core_track) > 0 && rast_ready === 1'b1 && !core_resync_due)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("rast_ready never rose after the core reset");
          return;
        end
      end
    endtask

    task automatic wait_ring_ready();
      while (!(rst_ring_n === 1'b1 && since_end(ring_track) > 0)) begin
        @(posedge clk_ring);
      end
    endtask

    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic ring_cycles(int count);
      repeat (count) @(posedge clk_ring);
    endtask

    // Edge counts are read 1 ps after the edge, once the monitors have counted it.
    task automatic wait_ring_edge(longint target);
      while (ring_cycle < target) begin
        @(posedge clk_ring);
        #(0.001);
      end
    endtask

    // Wait for an L2 condition, with a limit
    task automatic wait_l2_outstanding(int reads, int writes, int limit);
      for (int waited = 0; waited < limit; waited++) begin
        if (l2.outstanding_reads() >= reads && l2.outstanding_writes() >= writes) begin
          return;
        end
        @(posedge clk);
      end
      note($sformatf("L2 never had %0d reads and %0d writes outstanding (now %0d, %0d)", reads, writes,
                     l2.outstanding_reads(), l2.outstanding_writes()));
    endtask

    task automatic l2_defaults();
      l2.ar_ready_pct = 100;
      l2.r_latency_min = 4;
      l2.r_latency_max = 12;
      l2.r_gap_pct = 0;
      l2.r_error_pct = 0;
      l2.aw_ready_pct = 100;
      l2.w_ready_pct = 100;
      l2.b_latency_min = 2;
      l2.b_latency_max = 8;
      l2.b_error_pct = 0;
      l2.r_hold = 1'b0;
      l2.b_hold = 1'b0;
      l2.w_stop_beat = -1;
    endtask

    task automatic l2_random(int ready_pct, int latency_max);
      l2.ar_ready_pct = ready_pct;
      l2.aw_ready_pct = ready_pct;
      l2.w_ready_pct = ready_pct;
      l2.r_gap_pct = 100 - ready_pct;
      l2.r_latency_min = 2;
      l2.r_latency_max = latency_max;
      l2.b_latency_min = 1;
      l2.b_latency_max = latency_max;
    endtask

    // TESTS

    int scale_pct;
    bit traffic_running;
    int filler_tiles [$];
    int filler_index;
    logic [31:0] filler_depth;

    function automatic int scaled(int count);
      int value;
      value = count * scale_pct / 100;
      return value < 1 ? 1 : value;
    endfunction

    // Quad n of a tile in Z order
    function automatic int z_quad(int n);
      int qx;
      int qy;
      qx = (n & 1) | ((n >> 1) & 2);
      qy = ((n >> 1) & 1) | ((n >> 2) & 2);
      return qy * 4 + qx;
    endfunction

    task automatic send_hit_stream(ref int tiles [$], input bit z_order, input bit timed, ref logic [31:0] depth);
      foreach (tiles[i]) begin
        for (int n = 0; n < 16; n++) begin
          send_flat(tiles[i], z_order ? z_quad(n) : n, depth, 4'b1111, timed);
          depth = depth - 32'd8;
        end
      end
    endtask

    task automatic touch(ref int tiles [$], input logic [31:0] depth);
      foreach (tiles[i]) begin
        send_flat(tiles[i], 15, depth, 4'b1000);
      end
    endtask

    // Hits on resident tiles that never reuse a quad word within 48 quads
    task automatic send_filler();
      int tile;
      int q;
      tile = filler_tiles[filler_index % filler_tiles.size()];
      q = (filler_index / filler_tiles.size()) % 16;
      filler_index++;
      filler_depth = filler_depth - 32'd3;
      send_flat(tile, q, filler_depth, 4'(pick(1, 15)));
    endtask

    function automatic void timed_start();
      timed_accepts = 0;
      timed_latency_max = 0;
      timed_dispatched = 0;
    endfunction

    function automatic int timed_pct();
      if (timed_accepts == 0) begin
        return 0;
      end
      return int'((longint'(timed_accepts) * 100) / (timed_last - timed_first + 1));
    endfunction

    // Counter and status reads while traffic runs
    task automatic ring_poll();
      logic [31:0] value;
      while (traffic_running) begin
        case (pick(0, 6))
          0: ring_read(REG_QUADS_IN, value);
          1: ring_read(REG_QUADS_OUT, value);
          2: ring_read(REG_STATUS, value);
          3: ring_read(REG_LINE_MISSES, value);
          4: ring_read(REG_QUADS_REJECTED, value);
          5: ring_read(REG_QUADS_TRIVIAL, value);
          default: ring_read(REG_WRITES_DONE, value);
        endcase
        ring_cycles(pick(2, 20));
      end
    endtask

    // Random traffic over a tile region, with some locality
    task automatic random_traffic(ref int tiles [$], input int count, input int spread);
      int tile;
      tile = tiles[0];
      for (int i = 0; i < count; i++) begin
        if (!chance(60)) begin
          tile = tiles[pick(0, tiles.size() - 1)];
        end
        send_random(tile, spread);
        if (rast_queue.size() > 64) begin
          while (rast_queue.size() > 16) begin
            @(posedge clk);
          end
        end
      end
    endtask

    task automatic traffic_with_polling(ref int tiles [$], input int count, input int spread);
      traffic_running = 1'b1;
      fork
        begin
          random_traffic(tiles, count, spread);
          wait_sent();
          traffic_running = 1'b0;
        end
        ring_poll();
      join
    endtask

    function automatic void region(ref int tiles [$], input int tx0, input int ty0, input int width, input int height);
      tiles.delete();
      for (int ty = ty0; ty < ty0 + height; ty++) begin
        for (int tx = tx0; tx < tx0 + width; tx++) begin
          tiles.push_back(ty * 64 + tx);
        end
      end
    endfunction

    function automatic void set_tiles(ref int tiles [$], input int first_set, input int last_set, input int first_tag,
                                      input int tags);
      tiles.delete();
      for (int s = first_set; s <= last_set; s++) begin
        for (int tag = first_tag; tag < first_tag + tags; tag++) begin
          tiles.push_back(tile_in_set(s, tag));
        end
      end
    endfunction

    // Bring both resets up after the first reset and wait for the sweep
    task automatic start_up(real reset_ns);
      start_section("reset");
      #(reset_ns);
      set_ring_reset(1'b1);
      set_core_reset(1'b1);
      wait_core_ready();
      wait_ring_ready();
      ring_cycles(2);
      sync_idle();
      check_counters();
    endtask

    // CONTROL written through several values, so a replayed stale entry shows in the results
    task automatic control_preamble();
      start_section("preamble");
      ring_write(REG_CONTROL, 32'h0000_001C);
      ring_write(REG_CONTROL, 32'h0000_0010);
      ring_write(REG_CONTROL, 32'h0000_0012);
      ring_write(REG_CLEAR_DEPTH, 32'h3F7F_FF00);
      ring_write(REG_CONTROL, CONTROL_RESET);
      sync_idle();
    endtask

    // WORKLOAD
    task automatic test_workload();
      int          tiles [$];
      int          mixed [$];
      logic [31:0] depth;
      int          raster_pct;
      int          z_pct;
      int          latency;

      start_section("warm_up");
      set_tiles(tiles, 0, 15, 0, 4);
      touch(tiles, 32'h3E00_0000);
      quiet();

      start_section("hit_raster");
      depth = 32'h3D80_0000;
      timed_start();
      send_hit_stream(tiles, 1'b0, 1'b1, depth);
      quiet();
      raster_pct = timed_pct();
      latency = timed_latency_max;
      if (timed_dispatched != tiles.size() * 16) begin
        fail($sformatf("%0d of %0d timed quads dispatched", timed_dispatched, tiles.size() * 16));
      end
      note($sformatf("raster order: %0d quads in %0d cycles, latency up to %0d", timed_accepts,
                     timed_last - timed_first + 1, timed_latency_max));

      start_section("hit_z");
      timed_start();
      send_hit_stream(tiles, 1'b1, 1'b1, depth);
      quiet();
      z_pct = timed_pct();
      if (timed_latency_max > latency) begin
        latency = timed_latency_max;
      end
      note($sformatf("Z order: %0d quads in %0d cycles, latency up to %0d", timed_accepts,
                     timed_last - timed_first + 1, timed_latency_max));

      // Trivially accepted quads with depth write off skip the cache but keep the latency bound. A line filled
      // after the core reset holds the no-verdict bounds, so the tiles are written back and dropped first and
      // the verdicts come from the stored bounds, which the stream lies a bound code below.
      start_section("hit_trivial");
      command(CMD_FLUSH);
      command(CMD_INVALIDATE);
      set_control(FUNC_LESS, 1'b0, 1'b1);
      depth = 32'h3C00_0000;
      timed_start();
      send_hit_stream(tiles, 1'b0, 1'b1, depth);
      quiet();
      if (timed_latency_max > latency) begin
        latency = timed_latency_max;
      end
      note($sformatf("trivial accepts: %0d quads in %0d cycles, latency up to %0d", timed_accepts,
                     timed_last - timed_first + 1, timed_latency_max));
      set_control(FUNC_LESS, 1'b1, 1'b1);

      $display("FIGURE hit_throughput_pct %0d", raster_pct < z_pct ? raster_pct : z_pct);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (raster_pct < 100 || z_pct < 100) begin
        fail($sformatf("conflict-free hit stream taken at %0d%% (raster) and %0d%% (Z order), not one quad a cycle",
                       raster_pct, z_pct));
      end
      if (latency > 9) begin
        fail($sformatf("uncontended hit dispatched %0d edges after it was taken, more than 9", latency));
      end

      // Misses, evictions, back-pressure and ring traffic for the power activity
      start_section("mixed");
      ring_background_pct = 20;
      rast_gap_pct = 5;
      disp_ready_pct = 90;
      l2_random(80, 24);
      region(mixed, 16, 16, 16, 16);
      traffic_with_polling(mixed, scaled(3000), 40);
      quiet();
      check_counters();
      ring_background_pct = 0;
      rast_gap_pct = 0;
      disp_ready_pct = 100;
      l2_defaults();
    endtask

    // FILLS AND EVICTIONS
    task automatic send_tile_contents(int tile, bit compressible, logic [31:0] low, logic [31:0] high);
      logic [31:0] base;
      base = pick_depth(low, high);
      for (int q = 0; q < 16; q++) begin
        logic [31:0] d [4];
        for (int i = 0; i < 4; i++) begin
          d[i] = compressible ? base + 32'(pick(0, 4000)) : pick_depth(low, high);
        end
        send(make_quad(tile, q, d[0], d[1], d[2], d[3], 4'b1111));
      end
    endtask

    // Stall cycles of a hit stream, with one miss in the middle when miss_tile >= 0
    task automatic stalled_stream(ref int hits [$], input int miss_tile, output int stalls);
      logic [31:0] depth;
      depth = filler_depth;
      stall_cycles = 0;
      stall_count_on = 1'b1;
      foreach (hits[i]) begin
        for (int n = 0; n < 16; n++) begin
          send_flat(hits[i], n, depth, 4'b1111);
          depth = depth - 32'd2;
          if (i == hits.size() / 2 && n == 0 && miss_tile >= 0) begin
            send_flat(miss_tile, 0, 32'h3C00_0000, 4'b0001);
          end
        end
      end
      filler_depth = depth;
      wait_sent();
      stall_count_on = 1'b0;
      stalls = stall_cycles;
      quiet();
    endtask

    function automatic int tile_of_form(int set, int first_tag, bit compressed);
      for (int tag = first_tag; tag < 256; tag++) begin
        int          tile;
        tile_beats_t beats;
        tile = tile_in_set(set, tag);
        l2.get_tile(l2.active_surface, tile, beats);
        if (beats[0][31] == compressed) begin
          return tile;
        end
      end
      return tile_in_set(set, first_tag);
    endfunction

    task automatic test_fill_evict();
      int tiles [$];
      int hits [$];
      int mixed [$];
      int base_stall;
      int raw_evict;
      int packed_evict;
      int raw_fill;

      start_section("five_tiles");
      l2.r_latency_min = 30;
      l2.r_latency_max = 60;
      set_tiles(filler_tiles, 0, 7, 8, 1);
      touch(filler_tiles, 32'h3E00_0000);
      quiet();
      for (int pass = 0; pass < 2; pass++) begin
        set_tiles(tiles, 10, 10, 5 * pass, 5);
        for (int round = 0; round < 6; round++) begin
          for (int k = 0; k < 5; k++) begin
            logic [3:0] one;
            one = 4'b0001 << pick(0, 3);
            send_flat(tiles[k], pick(0, 3), pick_depth(32'h3D00_0000, DEPTH_ONE), one);
            send_filler();
          end
        end
        quiet();
      end

      // A second set: the five tiles' quads on one word each, behind each other
      set_tiles(tiles, 11, 11, 0, 5);
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < 5; k++) begin
          send_flat(tiles[k], 5, pick_depth(32'h3D00_0000, 32'h3F00_0000), 4'(pick(1, 15)));
        end
      end
      quiet();
      l2_defaults();

      start_section("bank_hold");
      set_tiles(hits, 0, 3, 20, 4);
      touch(hits, 32'h3E00_0000);
      set_tiles(tiles, 12, 12, 0, 4);
      foreach (tiles[i]) begin
        send_tile_contents(tiles[i], 1'b0, 32'h3D00_0000, 32'h3E00_0000);
      end
      set_tiles(tiles, 13, 13, 0, 4);
      foreach (tiles[i]) begin
        send_tile_contents(tiles[i], 1'b1, 32'h3D00_0000, 32'h3E00_0000);
      end
      quiet();
      filler_depth = 32'h3D00_0000;
      stalled_stream(hits, -1, base_stall);
      stalled_stream(hits, tile_of_form(12, 8, 1'b1), raw_evict);
      stalled_stream(hits, tile_of_form(13, 8, 1'b1), packed_evict);
      stalled_stream(hits, tile_of_form(13, 40, 1'b0), raw_fill);
      note($sformatf("stall cycles: none %0d, raw eviction %0d, compressed eviction %0d, raw fill %0d", base_stall,
                     raw_evict, packed_evict, raw_fill));
      $display("NOTE evict_stall_raw %0d evict_stall_compressed %0d fill_stall_raw %0d", raw_evict - base_stall,
               packed_evict - base_stall, raw_fill - base_stall);
      if (raw_evict > packed_evict + 2) begin
        fail($sformatf("a raw eviction stalled the hits %0d cycles, a compressed one %0d", raw_evict, packed_evict));
      end
      if (packed_evict - base_stall > 40) begin
        fail($sformatf("an eviction and a compressed fill stalled the hits %0d cycles", packed_evict - base_stall));
      end

      start_section("formats");
      set_tiles(tiles, 14, 14, 0, 4);
      send_tile_contents(tiles[0], 1'b1, 32'h3D00_0000, 32'h3E00_0000);
      send_tile_contents(tiles[1], 1'b0, 32'h3D00_0000, 32'h3E00_0000);
      for (int q = 0; q < 8; q++) begin
        send_flat(tiles[2], q, 32'h3D80_0000 + 32'(q), 4'b1111);
      end
      send_flat(tiles[3], 7, 32'h3D80_0000, 4'b0110);
      quiet();
      set_tiles(tiles, 14, 14, 4, 8);
      touch(tiles, 32'h3D00_0000);
      quiet();

      start_section("random_misses");
      l2_random(70, 40);
      rast_gap_pct = 10;
      disp_ready_pct = 85;
      set_tiles(mixed, 4, 11, 30, 12);
      traffic_with_polling(mixed, scaled(1500), 60);
      quiet();
      check_counters();
      set_control(FUNC_GREATER, 1'b1, 1'b1);
      random_traffic(mixed, scaled(400), 60);
      quiet();
      set_control(FUNC_LESS, 1'b1, 1'b1);
      rast_gap_pct = 0;
      disp_ready_pct = 100;
      l2_defaults();

      victim_order();
      victim_s3_hit();
      refill_during_write_back();
    endtask

    // PSEUDO-LRU MODEL
    // The root bit names the pair to replace next, each pair bit the way inside its pair.
    bit plru_root [16];
    bit plru_pair [16][2];

    function automatic void plru_point_away(int set, int way);
      plru_root[set] = way < 2;
      plru_pair[set][way / 2] = way % 2 == 0;
    endfunction

    function automatic int plru_victim(int set);
      int pair;
      pair = int'(plru_root[set]);
      return 2 * pair + int'(plru_pair[set][pair]);
    endfunction

    // Every line of a set is dirty and idle, so the victim of a fifth tile shows as the one write-back on AW.
    task automatic victim_order();
      int          resident [16][4];
      int          written_before [16][4];
      int          touches [16][$];
      int          next_tag;
      logic [31:0] depth;

      start_section("victim_order");
      set_control(FUNC_LESS, 1'b1, 1'b0);
      command(CMD_INVALIDATE);
      depth = 32'h3E00_0000;
      next_tag = 100;

      // Invalid ways are taken in index order.
      for (int way = 0; way < 4; way++) begin
        for (int set = 0; set < 16; set++) begin
          resident[set][way] = tile_in_set(set, next_tag);
          plru_point_away(set, way);
          send_flat(resident[set][way], 0, depth, 4'b0001);
          depth = depth - 32'd16;
        end
        next_tag++;
      end
      quiet();

      for (int round = 0; round < 7; round++) begin
        // Fixed touch orders first, so that each tree bit decides a victim at least once
        for (int set = 0; set < 16; set++) begin
          touches[set].delete();
          case (round)
            0: touches[set] = '{0, 2};
            1: touches[set] = '{3};
            2: touches[set] = '{2, 0};
            default: begin
              for (int k = pick(0, 4); k > 0; k--) begin
                touches[set].push_back(pick(0, 3));
              end
            end
          endcase
        end
        for (int step = 0; step < 4; step++) begin
          for (int set = 0; set < 16; set++) begin
            if (step < touches[set].size()) begin
              int way;
              way = touches[set][step];
              plru_point_away(set, way);
              send_flat(resident[set][way], (round * 4 + step) % 15 + 1, depth, 4'b0001);
              depth = depth - 32'd16;
            end
          end
        end
        quiet();

        for (int set = 0; set < 16; set++) begin
          for (int way = 0; way < 4; way++) begin
            written_before[set][way] = l2.writes_of_tile[resident[set][way]];
          end
          send_flat(tile_in_set(set, next_tag), 0, depth, 4'b0001);
          depth = depth - 32'd16;
        end
        quiet();

        for (int set = 0; set < 16; set++) begin
          int victim;
          victim = plru_victim(set);
          for (int way = 0; way < 4; way++) begin
            int written;
            written = l2.writes_of_tile[resident[set][way]] - written_before[set][way];
            if (written != (way == victim ? 1 : 0)) begin
              fail($sformatf("round %0d set %0d: tile %0d in way %0d written back %0d times, the victim is way %0d",
                             round, set, resident[set][way], way, written, victim));
            end
          end
          resident[set][victim] = tile_in_set(set, next_tag);
          plru_point_away(set, victim);
        end
        next_tag++;
      end
      set_control(FUNC_LESS, 1'b1, 1'b1);
    endtask

    // A miss picks its victim in the cycle in which a quad in S3 hits the pseudo-LRU way of the same set. That
    // quad is counted against the way as it leaves S3, so the miss must take another way and the hit's tile must
    // stay cached. With one quad between them the hit is in S3 in the victim choice cycle itself. With none it
    // is counted a cycle earlier, and with two it is held in S3 while the miss commits, so the way is then a
    // fair victim and is not tried here.
    task automatic victim_s3_hit();
      int          filler;
      logic [31:0] depth;

      start_section("victim_s3_hit");
      set_control(FUNC_LESS, 1'b1, 1'b0);
      depth = 32'h3D00_0000;
      for (int spacing = 0; spacing < 2; spacing++) begin
        int set;
        int hit_way;
        int victim;
        int missing;
        int resident [4];
        int written_before [4];
        int hit_reads;

        // Four dirty tiles in the ways of one set, the oldest in way 0, and a resident tile for the gap
        set = 9 + spacing;
        command(CMD_INVALIDATE);
        filler = tile_in_set(set - 8, 60 + spacing);
        send_flat(filler, 0, depth, 4'b0001);
        for (int way = 0; way < 4; way++) begin
          resident[way] = tile_in_set(set, 60 + 4 * spacing + way);
          plru_point_away(set, way);
          send_flat(resident[way], 0, depth, 4'b0001);
        end
        quiet();
        hit_way = plru_victim(set);
        for (int way = 0; way < 4; way++) begin
          written_before[way] = l2.writes_of_tile[resident[way]];
        end
        hit_reads = l2.reads_of_tile[resident[hit_way]];

        // The miss, the gap and the hit on the pseudo-LRU way, on consecutive cycles
        missing = tile_in_set(set, 90 + spacing);
        depth = depth - 32'd64;
        send_flat(missing, 0, depth, 4'b0001);
        for (int k = 0; k < spacing; k++) begin
          send_flat(filler, k + 1, depth, 4'b0001);
        end
        send_flat(resident[hit_way], 5, depth, 4'b0010);
        quiet();

        // Exactly one of the other three ways is written back, and the banks were read out for it.
        victim = -1;
        for (int way = 0; way < 4; way++) begin
          int written;
          written = l2.writes_of_tile[resident[way]] - written_before[way];
          if (written == 1 && victim < 0 && way != hit_way) begin
            victim = way;
          end else if (written != 0) begin
            fail($sformatf("gap %0d: tile %0d in way %0d written back %0d times while the quad in S3 hits way %0d",
                           spacing, resident[way], way, written, hit_way));
          end
        end
        if (victim < 0) begin
          fail($sformatf("gap %0d: the miss in set %0d wrote back none of the other ways", spacing, set));
        end else if (last_evicted_line != set * 4 + victim) begin
          fail($sformatf("gap %0d: the banks were last read out for line %0d, not for line %0d of way %0d", spacing,
                         last_evicted_line, set * 4 + victim, victim));
        end
        plru_point_away(set, hit_way);
        if (spacing == 1 && victim >= 0 && victim != plru_victim(set)) begin
          fail($sformatf("gap 1: the miss took way %0d, the pseudo-LRU way once the hit is counted is %0d", victim,
                         plru_victim(set)));
        end
        if (victim >= 0) begin
          plru_point_away(set, victim);
        end

        // The hit's tile is still cached, so another quad on it reads nothing from L2.
        send_flat(resident[hit_way], 6, depth, 4'b0100);
        quiet();
        if (l2.reads_of_tile[resident[hit_way]] != hit_reads) begin
          fail($sformatf("gap %0d: tile %0d of the hit read again from L2, its line was taken by the miss", spacing,
                         resident[hit_way]));
        end
      end
      command(CMD_FLUSH);
      set_control(FUNC_LESS, 1'b1, 1'b1);
    endtask

    // Dirty tiles wait for their B responses and are missed again, and no fill may pass its tile's write-back.
    // The unit has eight write-back and eight fill slots. Each round holds seven write-backs and refills the
    // tiles in the order of their AW, so the write-back slots move on by seven a round, and over eight rounds
    // a tile's write-back slot and its fill slot meet at every offset. A last round holds all eight write-backs,
    // so every write-back slot has been sent and none has its B response.
    task automatic refill_during_write_back();
      start_section("refill_during_write_back");
      set_control(FUNC_LESS, 1'b1, 1'b0);
      for (int round = 0; round < 9; round++) begin
        int dirty [$];
        int clean [$];
        int order [$];
        int sorted [$];
        int reads_before [$];
        int first_tag;

        // Four dirty tiles in set 2 and three in set 3 (four in the last round), after an invalidate
        first_tag = 120 + 8 * round;
        command(CMD_INVALIDATE);
        set_tiles(dirty, 2, 2, first_tag, 4);
        for (int tag = first_tag; tag < first_tag + (round == 8 ? 4 : 3); tag++) begin
          dirty.push_back(tile_in_set(3, tag));
        end
        foreach (dirty[i]) begin
          send_tile_contents(dirty[i], 1'b1, 32'h3D00_0000, 32'h3D80_0000);
        end
        quiet();

        // Failing quads evict them and leave clean lines, so the refills below need no eviction.
        l2.b_hold = 1'b1;
        set_tiles(clean, 2, 3, first_tag + 4, 4);
        foreach (clean[i]) begin
          send_flat(clean[i], 0, DEPTH_ONE, 4'b0001);
        end
        wait_sent();
        wait_l2_outstanding(0, dirty.size(), 3000);
        cycles(100);
        foreach (l2.writes_open[i]) begin
          order.push_back(l2.writes_open[i].tile);
        end
        sorted = order;
        sorted.sort();
        dirty.sort();
        if (sorted.size() != dirty.size()) begin
          fail($sformatf("bench: %0d write-backs outstanding, expected %0d", sorted.size(), dirty.size()));
        end else begin
          foreach (dirty[i]) begin
            if (sorted[i] != dirty[i]) begin
              fail($sformatf("bench: write-back of tile %0d outstanding, expected tile %0d", sorted[i], dirty[i]));
            end
          end
        end

        foreach (order[i]) begin
          reads_before.push_back(l2.reads_of_tile[order[i]]);
          send_flat(order[i], 5, 32'h3C80_0000, 4'b0010);
        end
        wait_sent();
        cycles(300);
        foreach (order[i]) begin
          if (l2.reads_of_tile[order[i]] != reads_before[i]) begin
            fail($sformatf("tile %0d read while its write-back waits for the B response", order[i]));
          end
        end
        l2.b_hold = 1'b0;
        quiet();
        foreach (order[i]) begin
          if (l2.reads_of_tile[order[i]] != reads_before[i] + 1) begin
            fail($sformatf("tile %0d read %0d times after its write-back, expected once", order[i],
                           l2.reads_of_tile[order[i]] - reads_before[i]));
          end
        end
      end
      l2_defaults();
      set_control(FUNC_LESS, 1'b1, 1'b1);
    endtask

    // HAZARDS
    // Quads A and B on one word at a distance of d accepted quads, then a probe of all four pixels
    task automatic same_word_pair(int tile, int q, int distance, logic [3:0] cover_a, logic [3:0] cover_b,
                                  string label);
      quad_t first;
      quad_t second;
      quad_t probe;
      first = make_quad(tile, q, 32'h3E4C_CCCD, 32'h3E4C_CCCD, 32'h3E4C_CCCD, 32'h3E4C_CCCD, cover_a);
      second = make_quad(tile, q, 32'h3E42_8F5C, 32'h3E42_8F5C, 32'h3E42_8F5C, 32'h3E42_8F5C, cover_b);
      probe = make_quad(tile, q, 32'h3E47_AE14, 32'h3E47_AE14, 32'h3E47_AE14, 32'h3E47_AE14, 4'b1111);
      send(first);
      for (int i = 1; i < distance; i++) begin
        send_filler();
      end
      send(second);
      for (int i = 0; i < 3; i++) begin
        send_filler();
      end
      send(probe);
      quiet();
      if (accept_cycle_of.exists(int'(first.prim)) && accept_cycle_of.exists(int'(second.prim))) begin
        note($sformatf("%s: distance %0d, accepted %0d cycles apart", label, distance,
                       accept_cycle_of[int'(second.prim)] - accept_cycle_of[int'(first.prim)]));
      end
    endtask

    // A tile is evicted while a probe quad on it waits in S2 behind a full in-flight table, so the store word
    // that the probe read in S1 is rewritten with the tile's new bounds before the probe reaches S3. The old
    // word would reject the probe, which passes on the tile's depths.
    task automatic stale_store_word();
      int tile;
      int others [$];
      int parked [$];

      start_section("stale_store_word");
      command(CMD_INVALIDATE);
      tile = tile_in_set(6, 200);
      set_tiles(others, 6, 6, 201, 3);

      // Stored bounds of the tile at 0.3, then the tile raised to 0.8 in the cache
      set_control(FUNC_ALWAYS, 1'b1, 1'b1);
      for (int q = 0; q < 16; q++) begin
        send_flat(tile, q, 32'h3E99_999A, 4'b1111);
      end
      foreach (others[i]) begin
        send_flat(others[i], 0, 32'h3E99_999A, 4'b0001);
      end
      quiet();
      command(CMD_FLUSH);
      for (int q = 0; q < 16; q++) begin
        send_flat(tile, q, 32'h3F4C_CCCD, 4'b1111);
      end
      foreach (others[i]) begin
        send_flat(others[i], 1, 32'h3E99_999A, 4'b0001);
      end
      quiet();

      // Two quads on each of seven missing tiles and two on a fifth tile of set 6 fill the table and the eight
      // fill slots. The fifth tile evicts the probed one (its least recent way), and a hit waits at S3 with
      // the probe right behind it.
      set_control(FUNC_LESS, 1'b1, 1'b1);
      l2.r_hold = 1'b1;
      for (int set = 0; set < 8; set++) begin
        if (set != 6) begin
          parked.push_back(tile_in_set(set, 205));
        end
      end
      foreach (parked[i]) begin
        send_flat(parked[i], 0, 32'h3D00_0000, 4'b0001);
        send_flat(parked[i], 1, 32'h3D00_0000, 4'b0001);
      end
      send_flat(tile_in_set(6, 204), 0, 32'h3D00_0000, 4'b0001);
      send_flat(tile_in_set(6, 204), 1, 32'h3D00_0000, 4'b0001);
      send_flat(others[0], 2, 32'h3D00_0000, 4'b0001);
      send_flat(tile, 5, DEPTH_HALF, 4'b1111);
      wait_sent();
      cycles(400);
      l2.r_hold = 1'b0;
      quiet();
      l2_defaults();
    endtask

    task automatic test_hazards();
      int tiles [$];
      int misses [$];
      int probes [$];

      stale_store_word();

      set_tiles(filler_tiles, 12, 15, 0, 3);
      filler_index = 0;
      filler_depth = 32'h3DC0_0000;
      touch(filler_tiles, 32'h3E00_0000);
      quiet();

      start_section("dr01_filled");
      for (int distance = 1; distance <= 3; distance++) begin
        for (int overlap = 0; overlap < 2; overlap++) begin
          int tile;
          tile = tile_in_set(distance - 1 + 4 * overlap, 5);
          send_flat(tile, 15, 32'h3E00_0000, 4'b1000);
          quiet();
          same_word_pair(tile, 5, distance, overlap != 0 ? 4'b0111 : 4'b0011, overlap != 0 ? 4'b1110 : 4'b1100,
                         overlap != 0 ? "overlapping coverage" : "disjoint coverage");
        end
      end

      start_section("dr02");
      l2.r_latency_min = 60;
      l2.r_latency_max = 80;
      begin
        int tile;
        int other;
        tile = tile_in_set(8, 6);
        other = tile_in_set(9, 6);
        send_flat(tile, 6, 32'h3E4C_CCCD, 4'b0001);
        send_flat(tile, 6, 32'h3DCC_CCCD, 4'b0001);
        send_flat(other, 6, 32'h3E4C_CCCD, 4'b0010);
        send_filler();
        send_flat(tile, 6, 32'h3E19_999A, 4'b0011);
        send_flat(other, 6, 32'h3E00_0000, 4'b0110);
        send_flat(tile, 6, 32'h3DF5_C28F, 4'b1111);
        send_filler();
        send_flat(tile, 7, 32'h3E99_999A, 4'b1111);
        send_flat(tile, 6, 32'h3F00_0000, 4'b1000);
        send_flat(other, 6, 32'h3D00_0000, 4'b1111);
        for (int i = 0; i < 6; i++) begin
          send_filler();
        end
        send_flat(tile, 6, 32'h3D80_0000, 4'b0101);
        quiet();
      end

      // Quads parked on one word replay in order, each after the one before it has written.
      start_section("replays_one_word");
      for (int pass = 0; pass < 2; pass++) begin
        int tile;
        tile = tile_in_set(10 + pass, 6);
        for (int i = 0; i < 8; i++) begin
          send_flat(tile, 0, pick_depth(32'h3D00_0000, 32'h3F40_0000), 4'(pick(1, 15)));
          if (pass == 1) begin
            send_filler();
          end
        end
        for (int i = 0; i < 8; i++) begin
          send_flat(tile, (i % 2) * 4, pick_depth(32'h3D00_0000, 32'h3F40_0000), 4'(pick(1, 15)));
        end
        for (int i = 0; i < 4; i++) begin
          send_flat(tile, 1, pick_depth(32'h3D00_0000, 32'h3F40_0000), 4'(pick(1, 15)));
        end
        quiet();
      end
      l2_defaults();

      // With the in-flight table full, quads of a tile being allocated wait at S3 after a miss at S1.
      start_section("early_miss_full_table");
      for (int variant = 0; variant < 2; variant++) begin
        int tile;
        tile = tile_in_set(15, 7 + variant);
        set_tiles(misses, 0, 14, 7 + variant, 1);
        l2.r_hold = 1'b1;
        if (variant == 1) begin
          send_flat(tile, 0, 32'h3E00_0000, 4'b0001);
        end
        foreach (misses[i]) begin
          send_flat(misses[i], 3, 32'h3E00_0000, 4'b0100);
        end
        send_flat(tile, 0, 32'h3E00_0000, 4'b0010);
        send_flat(tile, 0, 32'h3DF0_0000, 4'b0011);
        send_flat(tile, 1, 32'h3E00_0000, 4'b1111);
        send_flat(tile, 0, 32'h3DE0_0000, 4'b1111);
        for (int i = 0; i < 4; i++) begin
          send_filler();
        end
        cycles(200);
        l2.r_latency_min = 10;
        l2.r_latency_max = 30;
        l2.r_hold = 1'b0;
        quiet();
        l2_defaults();
      end

      // Lines allocated for cleared tiles carry fast-clear flags.
      start_section("dr01_cleared");
      command(CMD_CLEAR);
      touch(filler_tiles, 32'h3F00_0000);
      quiet();
      for (int distance = 1; distance <= 3; distance++) begin
        int tile;
        tile = tile_in_set(distance - 1, 9);
        send_flat(tile, 15, 32'h3F00_0000, 4'b1000);
        quiet();
        same_word_pair(tile, 5, distance, 4'b0011, 4'b1100, "fast-cleared word");
      end

      // DR-05 (a): B is trivially accepted on bounds that do not yet hold A's depth.
      start_section("dr05a");
      set_clear_depth(DEPTH_HALF);
      command(CMD_CLEAR);
      touch(filler_tiles, 32'h3EF0_0000);
      quiet();
      begin
        int tile;
        int step;
        tile = tile_in_set(4, 9);
        send_flat(tile, 15, 32'h3EE6_6666, 4'b0001);
        quiet();
        step = 0;
        for (int k = 0; k < 4; k++) begin
          int distance;
          distance = k == 3 ? 9 : k + 1;
          send_flat(tile, step, 32'h3E99_999A, 4'b0001);
          for (int i = 1; i < distance; i++) begin
            send_filler();
          end
          send_flat(tile, step, 32'h3EB3_3333, 4'b0001);
          step++;
        end
        send_flat(tile, 8, 32'h3E99_999A, 4'b0001);
        send_flat(tile, 9, 32'h3EB3_3333, 4'b0001);
        quiet();
      end

      // DR-05 (b): a LESS quad right behind the eviction of a tile that a GREATER pass raised above its clear depth
      start_section("dr05b");
      set_clear_depth(32'h0);
      command(CMD_CLEAR);
      set_control(FUNC_GREATER, 1'b1, 1'b1);
      set_tiles(tiles, 11, 11, 1, 4);
      foreach (tiles[i]) begin
        send(make_quad(tiles[i], 0, 32'h3DCC_CCCD, 32'h3F66_6666, 32'h3DCC_CCCD, 32'h3F66_6666, 4'b1111));
      end
      set_tiles(misses, 11, 11, 5, 8);
      touch(misses, 32'h3E4C_CCCD);
      quiet();
      begin
        int tile;
        int pixel;
        tile = tile_in_set(11, 0);
        for (int q = 0; q < 16; q++) begin
          send_flat(tile, q, 32'h3F4C_CCCD, 4'b1111);
        end
        quiet();
        set_control(FUNC_LESS, 1'b1, 1'b1);
        pixel = 0;
        foreach (tiles[i]) begin
          if (store_kind[tiles[i]] == 2 && store_min[tiles[i]] <= 16'h7E00 && store_max[tiles[i]] > 16'h7E00) begin
            send_flat(tiles[i], 5, DEPTH_HALF, 4'b0001);
            send_flat(tile, pixel, DEPTH_HALF, 4'b0001);
            send_flat(tile, pixel, DEPTH_HALF, 4'b0010);
            pixel++;
          end
        end
        if (pixel == 0) begin
          fail("bench: no tile of set 11 was written back before the DR-05 (b) probe");
        end
        note($sformatf("%0d LESS probes of the raised tile, each right behind a quad that may evict it", 2 * pixel));
        quiet();
      end
    endtask

    // DEPTH FUNCTIONS AND HIZ VERDICTS
    function automatic logic [31:0] special_depth();
      case (pick(0, 9))
        0: return 32'h8000_0000;
        1: return 32'hBF80_0000;
        2: return 32'h7F80_0000;
        3: return 32'h7FC0_0001;
        4: return 32'h3F80_0001;
        5: return DEPTH_ONE;
        6: return 32'h0;
        7: return 32'h0000_0001;
        8: return $urandom;
        default: return 32'h4000_0000;
      endcase
    endfunction

    task automatic send_depth_mix(ref int tiles [$], input int count);
      for (int i = 0; i < count; i++) begin
        int          tile;
        int          q;
        logic [31:0] d [4];
        logic [3:0]  coverage;
        tile = tiles[pick(0, tiles.size() - 1)];
        q = pick(0, 15);
        for (int p = 0; p < 4; p++) begin
          case (pick(0, 4))
            0: d[p] = special_depth();
            1: d[p] = pixel_value(tile * TILE_PIXELS + q * 4 + p);
            2: d[p] = pixel_value(tile * TILE_PIXELS + q * 4 + p) + 32'd1;
            3: d[p] = pixel_value(tile * TILE_PIXELS + q * 4 + p) - 32'd1;
            default: d[p] = pick_depth(32'h3D00_0000, DEPTH_ONE);
          endcase
        end
        coverage = chance(5) ? 4'b0000 : 4'(pick(1, 15));
        send(make_quad(tile, q, d[0], d[1], d[2], d[3], coverage));
      end
    endtask

    function automatic void tile_bounds(int tile, output logic [15:0] low, output logic [15:0] high);
      case (store_kind[tile])
        0: begin
          low = 16'h0000;
          high = 16'hFFFF;
        end
        1: begin
          low = floor_code(clear_value());
          high = ceil_code(clear_value());
        end
        default: begin
          low = store_min[tile];
          high = store_max[tile];
        end
      endcase
    endfunction

    // 0 no verdict, 1 rejected, 2 trivially accepted
    function automatic int verdict(logic [2:0] func, bit hiz, quad_t quad, logic [15:0] tmin, logic [15:0] tmax);
      logic [31:0] least;
      logic [31:0] most;
      logic [15:0] qmin;
      logic [15:0] qmax;
      bit          any;
      if (!hiz || quad.coverage == 4'd0) begin
        return 0;
      end
      if (func == FUNC_NEVER) begin
        return 1;
      end
      if (func == FUNC_ALWAYS) begin
        return 2;
      end
      any = 1'b0;
      least = '0;
      most = '0;
      for (int i = 0; i < 4; i++) begin
        if (quad.coverage[i]) begin
          logic [31:0] d;
          d = clamp_depth(quad.depth[32 * i +: 32]);
          if (!any || d < least) begin
            least = d;
          end
          if (!any || d > most) begin
            most = d;
          end
          any = 1'b1;
        end
      end
      qmin = floor_code(least);
      qmax = ceil_code(most);
      case (func)
        FUNC_LESS:     return qmin >= tmax ? 1 : (qmax < tmin ? 2 : 0);
        FUNC_EQUAL:    return (qmax < tmin || qmin > tmax) ? 1 : 0;
        FUNC_LEQUAL:   return qmin > tmax ? 1 : (qmax <= tmin ? 2 : 0);
        FUNC_GREATER:  return qmax <= tmin ? 1 : (qmin > tmax ? 2 : 0);
        FUNC_GEQUAL:   return qmax < tmin ? 1 : (qmin >= tmax ? 2 : 0);
        default:       return 0;
      endcase
    endfunction

    // A depth whose floor or ceiling code is the given one
    function automatic logic [31:0] depth_with_code(logic [15:0] code, bit ceiling);
      logic [15:0] limited;
      limited = code > 16'h7F00 ? 16'h7F00 : code;
      if (ceiling && limited != 16'h0 && chance(70)) begin
        return {1'b0, limited - 16'd1, 15'(pick(1, 32767))};
      end
      if (limited == 16'h7F00) begin
        return DEPTH_ONE;
      end
      return {1'b0, limited, chance(50) ? 15'd0 : 15'(pick(1, 32767))};
    endfunction

    function automatic logic [15:0] code_near(logic [15:0] tmin, logic [15:0] tmax);
      int choice;
      int code;
      choice = pick(0, 8);
      case (choice)
        0: code = int'(tmin) - 2;
        1: code = int'(tmin) - 1;
        2: code = int'(tmin);
        3: code = int'(tmin) + 1;
        4: code = (int'(tmin) + int'(tmax)) / 2;
        5: code = int'(tmax) - 1;
        6: code = int'(tmax);
        7: code = int'(tmax) + 1;
        default: code = int'(tmax) + 2;
      endcase
      if (code < 0) begin
        code = 0;
      end
      if (code > 'h7F00) begin
        code = 'h7F00;
      end
      return 16'(code);
    endfunction

    // Probe quad on a tile: covered depths land on or next to its bound codes, uncovered ones anywhere
    function automatic quad_t hiz_probe(int tile, logic [15:0] tmin, logic [15:0] tmax);
      quad_t       quad;
      logic [15:0] low;
      logic [15:0] high;
      logic [15:0] swap;
      logic [31:0] d [4];
      int          first;
      int          last;
      low = code_near(tmin, tmax);
      high = chance(40) ? low : code_near(tmin, tmax);
      if (high < low) begin
        swap = low;
        low = high;
        high = swap;
      end
      quad = make_quad(tile, pick(0, 15), 0, 0, 0, 0, 4'(pick(1, 15)));
      first = -1;
      last = -1;
      for (int i = 0; i < 4; i++) begin
        if (quad.coverage[i]) begin
          if (first < 0) begin
            first = i;
          end
          last = i;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!quad.coverage[i]) begin
          d[i] = special_depth();
        end else if (i == first) begin
          d[i] = (low == 16'h0 && chance(30)) ? 32'hBF00_0000 : depth_with_code(low, 1'b0);
        end else if (i == last) begin
          d[i] = depth_with_code(high, 1'b1);
        end else begin
          d[i] = depth_with_code(low, 1'b0);
        end
      end
      if (first == last) begin
        d[first] = depth_with_code(low, 1'b0);
      end
      quad.depth = {d[3], d[2], d[1], d[0]};
      return quad;
    endfunction

    // One quad on each tile, none cached and none busy, so the counters are exact
    task automatic hiz_round(ref int tiles [$], input logic [2:0] func, input bit write, input bit hiz);
      int          rejected_before;
      int          trivial_before;
      int          misses_before;
      int          rejected_after;
      int          trivial_after;
      int          misses_after;
      int          want_rejected;
      int          want_trivial;
      int          want_misses;
      int          fills_before [$];
      bit          want_fill [$];
      quad_t       quad;
      logic [15:0] tmin;
      logic [15:0] tmax;
      int          result;
      set_control(func, write, hiz);
      read_counter(REG_QUADS_REJECTED, rejected_before);
      read_counter(REG_QUADS_TRIVIAL, trivial_before);
      read_counter(REG_LINE_MISSES, misses_before);
      want_rejected = 0;
      want_trivial = 0;
      want_misses = 0;
      foreach (tiles[i]) begin
        tile_bounds(tiles[i], tmin, tmax);
        quad = hiz_probe(tiles[i], tmin, tmax);
        result = verdict(func, hiz, quad, tmin, tmax);
        if (result == 1) begin
          want_rejected++;
        end
        if (result == 2) begin
          want_trivial++;
        end
        want_fill.push_back(result == 0 || (result == 2 && write));
        if (result == 0 || (result == 2 && write)) begin
          want_misses++;
        end
        fills_before.push_back(l2.reads_of_tile[tiles[i]]);
        if (verbose) begin
          note($sformatf("probe tile %0d bounds %h..%h coverage %b depths %h verdict %0d", tiles[i], tmin, tmax,
                         quad.coverage, quad.depth, result));
        end
        send(quad);
      end
      quiet();
      read_counter(REG_QUADS_REJECTED, rejected_after);
      read_counter(REG_QUADS_TRIVIAL, trivial_after);
      read_counter(REG_LINE_MISSES, misses_after);
      if (rejected_after - rejected_before != want_rejected || trivial_after - trivial_before != want_trivial
          || misses_after - misses_before != want_misses) begin
        fail($sformatf("func %0d write %0d hiz %0d: rejected %0d trivial %0d allocated %0d, expected %0d %0d %0d",
                       func, write, hiz, rejected_after - rejected_before, trivial_after - trivial_before,
                       misses_after - misses_before, want_rejected, want_trivial, want_misses));
      end
      foreach (tiles[i]) begin
        int reads;
        reads = l2.reads_of_tile[tiles[i]] - fills_before[i];
        if (verbose) begin
          note($sformatf("tile %0d filled %0d, predicted fill %0d", tiles[i], reads, want_fill[i]));
        end
        if (reads != ((want_fill[i] && store_kind[tiles[i]] != 1) ? 1 : 0)) begin
          fail($sformatf("func %0d write %0d: tile %0d (bounds kind %0d) filled %0d times, expected %0d", func,
                         write, tiles[i], store_kind[tiles[i]], reads, want_fill[i] && store_kind[tiles[i]] != 1));
        end
      end
      command(CMD_INVALIDATE);
    endtask

    task automatic test_depth();
      int tiles [$];
      int probes [$];
      int writes_before;
      int fills_before;
      int value;
      int rejected;
      int trivial;
      int allocated;

      start_section("functions");
      set_tiles(tiles, 0, 11, 3, 1);
      for (int func = 0; func < 8; func++) begin
        for (int write = 1; write >= 0; write--) begin
          set_control(3'(func), write[0], 1'b1);
          send_depth_mix(tiles, scaled(40));
          quiet();
        end
        if (func % 4 == 3) begin
          check_counters();
        end
      end

      start_section("hiz_setup");
      set_tiles(probes, 0, 15, 6, 1);
      set_control(FUNC_ALWAYS, 1'b1, 1'b1);
      foreach (probes[i]) begin
        logic [31:0] low;
        logic [31:0] high;
        low = pick_depth(32'h3D00_0000, 32'h3F70_0000);
        high = low + 32'(pick(0, 2) == 0 ? 0 : pick(1, 200000));
        if (chance(30)) begin
          low[14:0] = '0;
        end
        if (chance(30)) begin
          high[14:0] = '0;
        end
        if (high > DEPTH_ONE) begin
          high = DEPTH_ONE;
        end
        if (high < low) begin
          high = low;
        end
        for (int q = 0; q < 16; q++) begin
          logic [31:0] d [4];
          for (int p = 0; p < 4; p++) begin
            d[p] = pick_depth(low, high);
          end
          if (q == 3) begin
            d[1] = low;
            d[2] = high;
          end
          send(make_quad(probes[i], q, d[0], d[1], d[2], d[3], 4'b1111));
        end
      end
      quiet();
      command(CMD_FLUSH);
      command(CMD_INVALIDATE);

      start_section("hiz_probes");
      for (int func = 0; func < 8; func++) begin
        hiz_round(probes, 3'(func), 1'b0, 1'b1);
        hiz_round(probes, 3'(func), 1'b1, 1'b1);
      end
      hiz_round(probes, FUNC_LESS, 1'b0, 1'b0);
      hiz_round(probes, FUNC_GREATER, 1'b1, 1'b0);

      // A line that only saw failing quads is clean and never written back.
      start_section("no_write_back");
      set_control(FUNC_LESS, 1'b1, 1'b0);
      set_tiles(tiles, 0, 7, 11, 1);
      writes_before = l2.writebacks;
      foreach (tiles[i]) begin
        send_flat(tiles[i], 2, DEPTH_ONE, 4'b1111);
        send_flat(tiles[i], 9, 32'h3F90_0000, 4'b0101);
      end
      quiet();
      command(CMD_FLUSH);
      if (l2.writebacks != writes_before) begin
        fail($sformatf("%0d tiles written back with no passing write", l2.writebacks - writes_before));
      end
      command(CMD_FLUSH);
      if (l2.writebacks != writes_before) begin
        fail("a second flush wrote tiles back again");
      end

      start_section("coverage_zero");
      set_control(FUNC_LESS, 1'b1, 1'b1);
      command(CMD_INVALIDATE);
      check_counters();
      fills_before = l2.fills;
      set_tiles(tiles, 0, 7, 12, 1);
      foreach (tiles[i]) begin
        send(make_quad(tiles[i], pick(0, 15), 32'h0, 32'h0, 32'h0, 32'h0, 4'b0000));
      end
      quiet();
      check_counters();
      if (l2.fills != fills_before) begin
        fail("a quad with no coverage caused a fill");
      end

      start_section("hiz_cleared");
      set_clear_depth(32'h3F12_34AB);
      command(CMD_CLEAR);
      set_tiles(probes, 0, 15, 10, 1);
      for (int k = 0; k < 6; k++) begin
        logic [2:0] func;
        func = k == 0 ? FUNC_LESS : k == 1 ? FUNC_GREATER : k == 2 ? FUNC_EQUAL : k == 3 ? FUNC_LEQUAL
               : k == 4 ? FUNC_GEQUAL : FUNC_NOTEQUAL;
        hiz_round(probes, func, 1'b0, 1'b1);
        hiz_round(probes, func, 1'b1, 1'b1);
      end

      // Quads right behind a quad that allocates a line keep their verdicts.
      start_section("after_allocation");
      set_control(FUNC_LESS, 1'b0, 1'b1);
      read_counter(REG_QUADS_REJECTED, rejected);
      read_counter(REG_QUADS_TRIVIAL, trivial);
      read_counter(REG_LINE_MISSES, allocated);
      for (int k = 0; k < 8; k++) begin
        send_flat(tile_in_set(k, 41), 0, clear_value(), 4'b0001);
        send_flat(tile_in_set(k + 8, 41), 0, k % 2 != 0 ? 32'h3E80_0000 : 32'h3F66_6666, 4'b0001);
      end
      quiet();
      read_counter(REG_QUADS_REJECTED, value);
      rejected = value - rejected;
      read_counter(REG_QUADS_TRIVIAL, value);
      trivial = value - trivial;
      read_counter(REG_LINE_MISSES, value);
      allocated = value - allocated;
      if (rejected != 4 || trivial != 4 || allocated != 8) begin
        fail($sformatf("quads behind allocations: rejected %0d trivial %0d allocated %0d, expected 4 4 8", rejected,
                       trivial, allocated));
      end
      command(CMD_INVALIDATE);

      // Pixels still cleared follow CLEAR_DEPTH, cached or not.
      start_section("clear_depth_change");
      set_control(FUNC_LESS, 1'b0, 1'b1);
      foreach (probes[i]) begin
        if (i % 2 == 0) begin
          send_flat(probes[i], 0, 32'h3F00_0000, 4'b0001);
        end
      end
      quiet();
      set_clear_depth(DEPTH_HALF);
      foreach (probes[i]) begin
        send_flat(probes[i], 1, 32'h3F08_0000, 4'b1111);
        send_flat(probes[i], 2, 32'h3EF0_0000, 4'b0011);
      end
      quiet();
      set_control(FUNC_LESS, 1'b1, 1'b1);
      foreach (probes[i]) begin
        send_flat(probes[i], 3, 32'h3EE0_0000, 4'b1001);
      end
      quiet();
      set_clear_depth(32'h3F40_0000);
      foreach (probes[i]) begin
        send_flat(probes[i], 3, 32'h3F20_0000, 4'b1111);
      end
      quiet();
      check_counters();

      line_bounds();
    endtask

    // Verdicts on the bounds of all 64 lines. Each phase gives every line the bounds [low, high] around the
    // clear depth, and the probes lie on a bound or one code beyond it, so a wrong bit of either bound
    // changes a verdict. Over the phases every bit of both bounds is seen at 0 and at 1 (bit 14 of the
    // maximum at 0 only in the last phase, bit 15 never at 1).
    task automatic line_bounds();
      int          tiles [$];
      logic [15:0] bounds [3][3];
      int          rejected_before;
      int          trivial_before;
      int          rejected;
      int          trivial;
      int          want_rejected;
      int          want_trivial;

      start_section("line_bounds");
      bounds = '{'{16'h2AAA, 16'h5555, 16'h4000}, '{16'h5555, 16'h6AAA, 16'h6000},
                 '{16'h1555, 16'h3AAA, 16'h2000}};
      set_tiles(tiles, 0, 15, 60, 4);
      for (int phase = 0; phase < 3; phase++) begin
        logic [15:0] low;
        logic [15:0] high;
        low = bounds[phase][0];
        high = bounds[phase][1];
        set_clear_depth({1'b0, bounds[phase][2], 15'd0});
        command(CMD_CLEAR);

        // Quads 0 and 1 of each tile widen its cleared line to [low, high].
        set_control(FUNC_ALWAYS, 1'b1, 1'b1);
        foreach (tiles[i]) begin
          send_flat(tiles[i], 0, {1'b0, low, 15'd0}, 4'b1111);
          send_flat(tiles[i], 1, {1'b0, high, 15'd0}, 4'b1111);
        end
        quiet();

        // One probe per tile in turn, 64 quads apart, on quads still cleared
        set_control(FUNC_LESS, 1'b0, 1'b1);
        read_counter(REG_QUADS_REJECTED, rejected_before);
        read_counter(REG_QUADS_TRIVIAL, trivial_before);
        want_rejected = 0;
        want_trivial = 0;
        for (int kind = 0; kind < 4; kind++) begin
          logic [15:0] code;
          case (kind)
            0: code = high - 16'd1;
            1: code = high;
            2: code = low - 16'd1;
            default: code = low;
          endcase
          foreach (tiles[i]) begin
            quad_t quad;
            int    result;
            quad = make_quad(tiles[i], 2 + kind, {1'b0, code, 15'd0}, {1'b0, code, 15'd0}, {1'b0, code, 15'd0},
                             {1'b0, code, 15'd0}, 4'b1111);
            result = verdict(FUNC_LESS, 1'b1, quad, low, high);
            if (result == 1) begin
              want_rejected++;
            end
            if (result == 2) begin
              want_trivial++;
            end
            send(quad);
          end
        end
        quiet();
        read_counter(REG_QUADS_REJECTED, rejected);
        read_counter(REG_QUADS_TRIVIAL, trivial);
        if (rejected - rejected_before != want_rejected || trivial - trivial_before != want_trivial) begin
          fail($sformatf("lines at [%h, %h]: rejected %0d trivial %0d, expected %0d %0d", low, high,
                         rejected - rejected_before, trivial - trivial_before, want_rejected, want_trivial));
        end
      end
      set_control(FUNC_LESS, 1'b1, 1'b1);
    endtask

    // COMMANDS
    task automatic traffic_then_command(ref int tiles [$], input logic [1:0] code, input int count);
      l2.r_latency_min = 30;
      l2.r_latency_max = 60;
      l2.b_latency_min = 30;
      l2.b_latency_max = 60;
      random_traffic(tiles, count, 50);
      wait_l2_outstanding(1, 1, 3000);
      note($sformatf("command %0d with %0d reads and %0d writes outstanding, %0d quads in flight", code,
                     l2.outstanding_reads(), l2.outstanding_writes(), outstanding_quads()));
      command(code);
      quiet();
      l2_defaults();
    endtask

    task automatic test_commands();
      int          tiles [$];
      int          parked [$];
      int          hop_back;
      logic [31:0] value;
      int          write_id;
      int          read_id;
      quad_t       late;

      set_tiles(tiles, 0, 3, 0, 12);

      start_section("dr07_flush");
      traffic_then_command(tiles, CMD_FLUSH, scaled(200));

      start_section("dr07_invalidate");
      traffic_then_command(tiles, CMD_INVALIDATE, scaled(200));

      start_section("noop");
      random_traffic(tiles, scaled(60), 50);
      command(2'd0);
      quiet();

      // A configuration write waits for the quads in flight, and the next quad sees the new function.
      start_section("config_in_flight");
      set_tiles(parked, 8, 13, 20, 1);
      l2.r_hold = 1'b1;
      foreach (parked[i]) begin
        send_flat(parked[i], 4, 32'h3E00_0000, 4'b1111);
      end
      wait_sent();
      cycles(20);
      pause_rasterizer();
      ring_write(REG_CONTROL, {27'd0, 1'b1, 1'b1, FUNC_GREATER});
      late = make_quad(parked[0], 4, 32'h3E80_0000, 32'h3D00_0000, 32'h3E80_0000, 32'h3D00_0000, 4'b1111);
      rast_pause = 1'b0;
      send(late);
      cycles(300);
      if (accept_cycle_of.exists(int'(late.prim))) begin
        fail("a quad was taken while a configuration write waited for quads in flight");
      end
      l2.r_hold = 1'b0;
      quiet();
      if (!accept_cycle_of.exists(int'(late.prim)) || accept_cycle_of[int'(late.prim)] <= l2.last_read_beat) begin
        fail("the quad after the configuration write was not taken after the fills completed");
      end
      set_control(FUNC_LESS, 1'b1, 1'b1);

      start_section("back_to_back");
      random_traffic(tiles, scaled(100), 50);
      wait_sent();
      pause_rasterizer();
      write_id = ring_post(1'b1, HOP_DUT, REG_COMMAND, {30'd0, CMD_FLUSH});
      read_id = ring_post(1'b1, HOP_DUT, REG_COMMAND, {30'd0, CMD_INVALIDATE});
      ring_collect(write_id, hop_back, value);
      if (hop_back != 15) begin
        fail("flush refused with an empty FIFO");
      end
      ring_collect(read_id, hop_back, value);
      if (hop_back != 15) begin
        fail("invalidate refused with one entry in the FIFO");
      end
      sync_idle();
      model_invalidate();
      rast_pause = 1'b0;
      random_traffic(tiles, scaled(60), 50);
      quiet();

      start_section("dr07_clear");
      traffic_then_command(tiles, CMD_CLEAR, scaled(200));
      command(CMD_INVALIDATE);

      // The flush writes every tile still cleared.
      start_section("flush_cleared_tiles");
      set_clear_depth(32'h3F33_3333);
      random_traffic(tiles, scaled(80), 50);
      quiet();
      command(CMD_FLUSH);
      check_counters();

      // DR-08: flush, a STATUS read in the next ring cycle, then a new base once idle
      start_section("dr08");
      l2.b_latency_min = 20;
      l2.b_latency_max = 50;
      random_traffic(tiles, scaled(200), 50);
      wait_sent();
      pause_rasterizer();
      write_id = ring_post(1'b1, HOP_DUT, REG_COMMAND, {30'd0, CMD_FLUSH});
      read_id = ring_post(1'b0, HOP_DUT, REG_STATUS, 32'h0);
      ring_collect(write_id, hop_back, value);
      if (hop_back != 15) begin
        fail("flush refused with an empty FIFO");
      end
      ring_collect(read_id, hop_back, value);
      if (hop_back != 14) begin
        fail($sformatf("STATUS read one cycle behind the flush came back with hop %0d, not refused", hop_back));
      end
      for (int attempt = 0; attempt < 3000; attempt++) begin
        ring_read(REG_STATUS, value);
        if (value[0]) begin
          break;
        end
      end
      if (l2.busy()) begin
        fail("STATUS read idle with write-backs still outstanding");
      end
      if (compare_image() != 0) begin
        fail("STATUS read idle before the flushed image was in L2");
      end
      ring_write(REG_BASE_LO, {l2.surface_base[1][31:8], 8'hA5});
      ring_write(REG_BASE_HI, {24'hFFFF_FF, l2.surface_base[1][39:32]});
      sync_idle();
      l2.active_surface = 1;
      l2_defaults();
      command(CMD_CLEAR);
      rast_pause = 1'b0;
      random_traffic(tiles, scaled(200), 50);
      quiet();
      check_counters();

      // Every line takes a cleared tile and one word of it is written. A second quad on that word must meet the
      // written depth, which fails it, and not the clear depth, which would pass it. So each line's flags
      // and bounds change with its own S7 writes and no other line's.
      start_section("every_line_flags");
      command(CMD_INVALIDATE);
      set_tiles(tiles, 0, 15, 200, 4);
      foreach (tiles[i]) begin
        send_flat(tiles[i], i % 16, 32'h3E00_0000, 4'b0001);
      end
      foreach (tiles[i]) begin
        send_flat(tiles[i], i % 16, 32'h3E80_0000, 4'b0001);
      end
      quiet();
    endtask

    // BACK-PRESSURE AND AXI ERRORS
    task automatic test_errors();
      int          tiles [$];
      int          hits [$];
      int          low_cycles;
      logic [31:0] depth;

      region(tiles, 40, 20, 12, 8);

      start_section("backpressure");
      disp_ready_pct = 35;
      rast_gap_pct = 20;
      l2_random(40, 30);
      traffic_with_polling(tiles, scaled(600), 40);
      quiet();
      check_counters();
      l2_defaults();
      rast_gap_pct = 0;
      disp_ready_pct = 100;

      start_section("dispatch_stall");
      set_tiles(hits, 4, 7, 40, 4);
      touch(hits, 32'h3E00_0000);
      quiet();
      disp_hold = 1'b1;
      depth = 32'h3D80_0000;
      send_hit_stream(hits, 1'b0, 1'b0, depth);
      cycles(300);
      low_cycles = 0;
      for (int i = 0; i < 100; i++) begin
        @(posedge clk);
        if (rast_ready !== 1'b1) begin
          low_cycles++;
        end
      end
      if (low_cycles != 100) begin
        fail($sformatf("rast_ready high in %0d of 100 cycles with dispatch held back", 100 - low_cycles));
      end
      disp_hold = 1'b0;
      quiet();

      start_section("axi_errors");
      l2.r_error_pct = 20;
      l2.b_error_pct = 20;
      l2_random(70, 20);
      random_traffic(tiles, scaled(400), 60);
      quiet();
      check_counters();
      if (!sticky_read_error || !sticky_write_error) begin
        note("no error response reached the unit");
      end
      l2.r_error_pct = 0;
      l2.b_error_pct = 0;
      write_when_idle(REG_ERROR_CLEAR, 32'h0000_0008);
      check_counters();
      random_traffic(tiles, scaled(100), 60);
      quiet();
      check_counters();
      write_when_idle(REG_ERROR_CLEAR, 32'h0000_0010);
      check_counters();
      l2.r_error_pct = 30;
      random_traffic(tiles, scaled(200), 60);
      quiet();
      check_counters();
      l2.r_error_pct = 0;
      l2.b_error_pct = 30;
      write_when_idle(REG_ERROR_CLEAR, 32'h0000_0018);
      random_traffic(tiles, scaled(200), 60);
      quiet();
      check_counters();
      l2.b_error_pct = 0;
      write_when_idle(REG_ERROR_CLEAR, 32'h0000_0018);
      check_counters();

      start_section("slow_l2");
      l2.ar_ready_pct = 10;
      l2.aw_ready_pct = 20;
      l2.w_ready_pct = 30;
      l2.r_latency_min = 100;
      l2.r_latency_max = 200;
      l2.b_latency_min = 50;
      l2.b_latency_max = 150;
      region(tiles, 0, 40, 16, 8);
      random_traffic(tiles, scaled(300), 60);
      quiet();
      check_counters();
      l2_defaults();
    endtask

    // REGISTER RING
    task automatic test_ring();
      int          tiles [$];
      int          parked [$];
      int          ids [$];
      int          refused;
      int          hop_back;
      logic [31:0] value;
      bit          saw_held;
      bit          saw_sweep;

      start_section("registers");
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        ring_write(REG_CONTROL, 32'h1 << bit_index);
        ring_read(REG_CONTROL, value);
        ring_write(REG_CLEAR_DEPTH, 32'h1 << bit_index);
        ring_read(REG_CLEAR_DEPTH, value);
        ring_write(REG_BASE_LO, ~(32'h1 << bit_index));
        ring_read(REG_BASE_LO, value);
        ring_write(REG_BASE_HI, 32'h1 << bit_index);
        ring_read(REG_BASE_HI, value);
      end
      ring_write(REG_CONTROL, 32'hFFFF_FFFF);
      ring_read(REG_CONTROL, value);
      ring_write(REG_BASE_HI, 32'hFFFF_FFFF);
      ring_read(REG_BASE_HI, value);
      for (int k = 0; k < 12; k++) begin
        logic [7:0] addr;
        addr = k == 0 ? REG_STATUS : k == 1 ? REG_QUADS_IN : k == 2 ? REG_QUADS_OUT : k == 3 ? REG_WRITES_DONE
               : k == 4 ? 8'h07 : k == 5 ? 8'h0E : k == 6 ? 8'h10 : k == 7 ? 8'h80 : k == 8 ? 8'hFF
               : k == 9 ? REG_QUADS_REJECTED : k == 10 ? REG_LINE_MISSES : REG_LINE_EVICTIONS;
        ring_write(addr, $urandom);
        ring_read(addr, value);
      end
      ring_read(REG_COMMAND, value);
      ring_read(REG_ERROR_CLEAR, value);
      ring_write(REG_CONTROL, CONTROL_RESET);
      ring_write(REG_CLEAR_DEPTH, CLEAR_DEPTH_RESET);
      ring_write(REG_BASE_LO, 32'h0);
      ring_write(REG_BASE_HI, 32'h0);
      sync_idle();
      check_counters();

      // Hops 14 and 15 from the nodes ahead pass unchanged, others are counted down.
      start_section("other_nodes");
      ring_background_pct = 60;
      node_a.refuse_pct = 20;
      node_b.refuse_pct = 20;
      node_c.refuse_pct = 20;
      for (int i = 0; i < 30; i++) begin
        ring_write(REG_CLEAR_DEPTH, pick_depth(32'h3F00_0000, DEPTH_ONE));
        ring_read(REG_CLEAR_DEPTH, value);
        ring_read(8'(pick(0, 15)), value);
      end
      region(tiles, 8, 8, 8, 8);
      traffic_with_polling(tiles, scaled(300), 50);
      quiet();
      ring_background_pct = 0;
      node_a.refuse_pct = 0;
      node_b.refuse_pct = 0;
      node_c.refuse_pct = 0;

      start_section("pending_read");
      for (int i = 0; i < 8; i++) begin
        int write_id;
        int read_id;
        write_id = ring_post(1'b1, HOP_DUT, 8'h07, $urandom);
        ring_cycles(i % 3);
        read_id = ring_post(1'b0, HOP_DUT, REG_CLEAR_DEPTH, 32'h0);
        ring_collect(write_id, hop_back, value);
        ring_collect(read_id, hop_back, value);
        if (i % 3 == 0 && hop_back != 14) begin
          fail("read right behind a write of this node was answered");
        end
      end
      sync_idle();

      start_section("fifo_full");
      set_tiles(parked, 8, 11, 30, 1);
      l2.r_hold = 1'b1;
      foreach (parked[i]) begin
        send_flat(parked[i], 0, 32'h3E00_0000, 4'b0001);
      end
      wait_sent();
      cycles(30);
      for (int i = 0; i < 10; i++) begin
        ids.push_back(ring_post(1'b1, HOP_DUT, 8'h07, 32'(i)));
      end
      refused = 0;
      foreach (ids[i]) begin
        ring_collect(ids[i], hop_back, value);
        if (hop_back == 14) begin
          refused++;
        end
      end
      if (refused != 2) begin
        fail($sformatf("%0d of 10 writes refused behind a drain that cannot finish, expected 2", refused));
      end
      l2.r_hold = 1'b0;
      ring_write(8'h07, 32'h8);
      ring_write(8'h07, 32'h9);
      quiet();
      check_counters();

      // Writes and reads refused while the core is in reset
      start_section("core_in_reset");
      set_core_reset(1'b0);
      saw_held = 1'b0;
      ring_cycles(6);
      for (int i = 0; i < 20; i++) begin
        int write_id;
        ring_op(1'b0, HOP_DUT, i % 2 != 0 ? REG_CONTROL : REG_STATUS, 32'h0, hop_back, value);
        if (verbose) begin
          note($sformatf("read in core reset: hop %0d value %h held %0d", hop_back, value, held_sure(ring_core_track)));
        end
        if (held_sure(ring_core_track)) begin
          saw_held = 1'b1;
          if (hop_back != 14) begin
            fail($sformatf("read answered with hop %0d during the core reset", hop_back));
          end
        end
        write_id = ring_post(1'b1, HOP_DUT, REG_CLEAR_DEPTH, 32'h3F00_0000);
        ring_collect(write_id, hop_back, value);
      end
      if (!saw_held) begin
        fail("no read fell inside the core reset");
      end
      set_core_reset(1'b1);
      saw_sweep = 1'b0;
      for (int i = 0; i < 40; i++) begin
        ring_op(1'b0, HOP_DUT, REG_STATUS, 32'h0, hop_back, value);
        if (hop_back == 15 && since_end(ring_core_track) >= 0 && since_end(ring_core_track) < 20) begin
          if (value != 32'h0 && value != 32'h4) begin
            fail($sformatf("STATUS %h during the HiZ sweep", value));
          end
          if (value == 32'h4) begin
            saw_sweep = 1'b1;
          end
        end
      end
      if (!saw_sweep) begin
        fail("STATUS never read 0x4 during the HiZ sweep");
      end
      wait_core_ready();
      sync_idle();
      check_counters();
      ring_read(REG_CONTROL, value);

      start_section("counters_live");
      ring_background_pct = 30;
      region(tiles, 20, 8, 8, 8);
      traffic_with_polling(tiles, scaled(600), 50);
      quiet();
      check_counters();
      ring_background_pct = 0;

      idle_in_stream();
    endtask

    // A quad is between the input and the dispatch queue from its accept edge to edge 7, so with accepts at
    // most 6 cycles apart STATUS never reads idle. The stream is of trivially accepted quads with depth write
    // off, which pass S4 to S7 without a bank access.
    task automatic idle_in_stream();
      int          tiles [$];
      longint      accepts [$];
      real         answered [$];
      logic [31:0] answers [$];
      bit          streaming;
      int          checked;

      start_section("idle_in_stream");
      set_control(FUNC_ALWAYS, 1'b0, 1'b1);
      region(tiles, 24, 24, 4, 1);
      streaming = 1'b1;
      fork
        begin
          for (int i = 0; i < 600; i++) begin
            send_flat(tiles[i % 4], (i / 4) % 16, 32'h3F00_0000, 4'b1111);
            wait_sent();
            accepts.push_back(last_accept_cycle);
            cycles(chance(80) ? 4 : 3);
          end
          streaming = 1'b0;
        end
        begin
          logic [31:0] value;
          while (streaming) begin
            ring_read(REG_STATUS, value);
            answered.push_back($realtime);
            answers.push_back(value);
          end
        end
      join
      quiet();

      // The answer was formed two ring cycles before it came back, from a snapshot at most 8 ring cycles old.
      // A cycle counts as busy when a quad accepted up to 5 cycles earlier is still on its way.
      checked = 0;
      foreach (answers[i]) begin
        longint oldest;
        longint newest;
        int     k;
        bit     busy;
        oldest = longint'((answered[i] - 12.0 * ring_period) / clk_period);
        newest = longint'((answered[i] - 2.0 * ring_period) / clk_period);
        busy = 1'b1;
        k = 0;
        for (longint c = oldest; c <= newest; c++) begin
          while (k + 1 < accepts.size() && accepts[k + 1] <= c) begin
            k++;
          end
          if (accepts.size() == 0 || accepts[k] > c || c - accepts[k] > 5) begin
            busy = 1'b0;
          end
        end
        if (busy) begin
          checked++;
          if (answers[i][0]) begin
            fail($sformatf("STATUS reads %h, idle, while quads were in flight", answers[i]));
          end
        end
      end
      note($sformatf("%0d STATUS reads inside the stream", checked));
      if (checked < 10) begin
        fail($sformatf("bench: only %0d STATUS reads fell inside the stream", checked));
      end
      set_control(FUNC_LESS, 1'b1, 1'b1);
    endtask

    // RESETS
    // Issue a ring write so that the unit takes it at the first edge after the given reset has ended there.
    task automatic first_cycle_write(input bit after_core, input logic [7:0] addr, input logic [31:0] data);
      int          id;
      int          hop_back;
      logic [31:0] value;
      // The unit takes a packet three edges after the master sends it.
      while (!(after_core ? (!ring_core_track.low && ring_core_track.high_edges >= 1 + int'(ring_core_track.rise_close))
                          : (!ring_track.low && ring_track.high_edges >= 1 + int'(ring_track.rise_close)))) begin
        @(posedge clk_ring);
        #(0.001);
      end
      id = ring_post(1'b1, HOP_DUT, addr, data);
      ring_collect(id, hop_back, value);
      note($sformatf("ring write in the first cycle after the %s reset: hop %0d", after_core ? "core" : "ring",
                     hop_back));
      if (hop_back != 15) begin
        ring_write(addr, data);
      end
    endtask

    task automatic test_core_reset();
      int          tiles [$];
      int          hits [$];
      int          fresh [$];
      int          parked [$];
      logic [31:0] value;
      int          counter;
      quad_t       waiting;

      control_preamble();

      start_section("dr06");
      set_tiles(tiles, 0, 7, 0, 4);
      random_traffic(tiles, scaled(150), 50);
      quiet();
      l2.r_hold = 1'b1;
      l2.w_stop_beat = 2;
      l2.b_hold = 1'b1;
      set_tiles(fresh, 0, 7, 4, 3);
      foreach (fresh[i]) begin
        send_flat(fresh[i], 0, 32'h3D00_0000, 4'b0001);
      end
      for (int waited = 0; waited < 3000; waited++) begin
        if (l2.outstanding_reads() >= 1 && l2.outstanding_writes() >= 1 && l2.w_beat == 2) begin
          break;
        end
        @(posedge clk);
      end
      waiting = rast_current.quad;
      note($sformatf("core reset with %0d reads, %0d writes and %0d W beats of a burst outstanding",
                     l2.outstanding_reads(), l2.outstanding_writes(), l2.w_beat));
      if (!(l2.outstanding_reads() >= 1 && l2.outstanding_writes() >= 1 && l2.w_beat == 2)) begin
        fail("bench: AR, AW and part of a W burst were never outstanding together");
      end
      @(negedge clk);
      #(0.3);
      set_core_reset(1'b0);
      l2_defaults();
      #(60.0);
      set_core_reset(1'b1);
      first_cycle_write(1'b1, REG_CLEAR_DEPTH, 32'h3F7F_0000);
      wait_core_ready();
      cycles(2);
      if (last_accept_cycle < ready_rise_cycle || !accept_cycle_of.exists(int'(waiting.prim))
          || accept_cycle_of[int'(waiting.prim)] != ready_rise_cycle) begin
        fail($sformatf("the quad waiting at the rasterizer was not taken in the first cycle after the reset (ready at %0d)",
                       ready_rise_cycle));
      end
      quiet();
      check_counters();

      // After the reset every tile is no-verdict: only the two all-zero cases get a verdict.
      start_section("no_verdict");
      set_tiles(fresh, 8, 11, 12, 1);
      set_control(FUNC_LEQUAL, 1'b0, 1'b1);
      send_flat(fresh[0], 0, 32'h0, 4'b1111);
      send_flat(fresh[1], 0, 32'h3F00_0000, 4'b0001);
      quiet();
      set_control(FUNC_GREATER, 1'b0, 1'b1);
      send_flat(fresh[2], 0, 32'h8000_0000, 4'b0011);
      send_flat(fresh[3], 0, 32'h3F00_0000, 4'b0001);
      quiet();
      read_counter(REG_QUADS_REJECTED, counter);
      if (counter != 1) begin
        fail($sformatf("QUADS_REJECTED %0d after the reset, expected 1", counter));
      end
      read_counter(REG_QUADS_TRIVIAL, counter);
      if (counter != 1) begin
        fail($sformatf("QUADS_TRIVIAL %0d after the reset, expected 1", counter));
      end
      if (l2.reads_of_tile[fresh[0]] != 0 || l2.reads_of_tile[fresh[2]] != 0 || l2.reads_of_tile[fresh[1]] != 1
          || l2.reads_of_tile[fresh[3]] != 1) begin
        fail("fills after the reset do not follow the no-verdict bounds");
      end
      set_control(FUNC_LESS, 1'b1, 1'b1);

      start_section("reset_in_sweep");
      core_reset_for(50.3);
      while (since_end(core_track) < 100) begin
        @(posedge clk);
      end
      core_reset_for(45.0);
      wait_core_ready();
      random_traffic(tiles, scaled(60), 50);
      quiet();

      start_section("reset_with_backpressure");
      set_tiles(hits, 12, 15, 0, 2);
      touch(hits, 32'h3E00_0000);
      quiet();
      disp_hold = 1'b1;
      for (int i = 0; i < 80; i++) begin
        send_random(hits[pick(0, hits.size() - 1)], 50);
      end
      cycles(200);
      core_reset_for(70.0);
      disp_hold = 1'b0;
      wait_core_ready();
      quiet();

      start_section("reset_with_drain");
      set_tiles(parked, 4, 7, 20, 1);
      l2.r_hold = 1'b1;
      foreach (parked[i]) begin
        send_flat(parked[i], 0, 32'h3E00_0000, 4'b0001);
      end
      wait_sent();
      pause_rasterizer();
      ring_write(REG_CONTROL, {27'd0, 1'b1, 1'b1, FUNC_NEVER});
      cycles(100);
      core_reset_for(55.0);
      l2_defaults();
      wait_core_ready();
      rast_pause = 1'b0;
      sync_idle();
      ring_read(REG_CONTROL, value);
      random_traffic(tiles, scaled(60), 50);
      quiet();

      start_section("reset_in_flush");
      random_traffic(tiles, scaled(150), 50);
      quiet();
      l2.b_latency_min = 40;
      l2.b_latency_max = 80;
      pause_rasterizer();
      ring_write(REG_COMMAND, {30'd0, CMD_FLUSH});
      wait_l2_outstanding(0, 2, 2000);
      core_reset_for(48.0);
      l2_defaults();
      wait_core_ready();
      rast_pause = 1'b0;
      random_traffic(tiles, scaled(60), 50);
      quiet();

      // A clear that ran before the reset must not run again after it.
      start_section("stale_clear");
      command(CMD_CLEAR);
      random_traffic(tiles, scaled(100), 50);
      wait_sent();
      core_reset_for(52.0);
      wait_core_ready();
      random_traffic(tiles, scaled(150), 50);
      quiet();
      check_counters();
    endtask

    task automatic test_ring_reset();
      int          tiles [$];
      int          parked [$];
      int          hits [$];
      int          id;
      int          hop_back;
      logic [31:0] value;
      logic [31:0] first_value;
      logic [31:0] second_value;
      longint      taken_edge;
      bit          saw_running;

      control_preamble();
      region(tiles, 32, 0, 8, 8);

      start_section("mid_traffic");
      ring_background_pct = 30;
      traffic_running = 1'b1;
      fork
        begin
          random_traffic(tiles, scaled(400), 50);
          wait_sent();
          traffic_running = 1'b0;
        end
        begin
          cycles(200);
          ring_write(REG_CLEAR_DEPTH, 32'h3F11_1111);
          id = ring_post(1'b1, HOP_DUT, REG_CLEAR_DEPTH, 32'h3F22_2222);
          ring_cycles(2);
          ring_reset_for(50.3);
          ring_collect(id, hop_back, value);
          first_cycle_write(1'b0, REG_CLEAR_DEPTH, 32'h3F33_3333);
        end
      join
      ring_background_pct = 0;
      quiet();
      ring_read(REG_CLEAR_DEPTH, value);
      check_counters();

      // Each offset of a reset from the edge that took a write, across the crossing and the status handshake
      start_section("fifo_transfer");
      traffic_running = 1'b1;
      fork
        begin
          for (int step = 0; step < 28; step++) begin
            first_value = 32'h3F40_0000 + 32'(step);
            second_value = 32'h3F50_0000 + 32'(step);
            ring_write(REG_CLEAR_DEPTH, first_value);
            id = ring_post(1'b1, HOP_DUT, REG_CLEAR_DEPTH, second_value);
            wait (ring_issue_edge.exists(id));
            taken_edge = ring_issue_edge[id] + 3;
            wait_ring_edge(taken_edge);
            #(real'(step) * 1.7);
            ring_reset_for(40.0 + real'(step % 3) * 0.37);
            ring_collect(id, hop_back, value);
            first_cycle_write(1'b0, 8'h07, 32'(step));
            ring_read(REG_CLEAR_DEPTH, value);
            ring_read(REG_WRITES_DONE, value);
          end
          traffic_running = 1'b0;
        end
        begin
          while (traffic_running) begin
            if (rast_queue.size() < 4) begin
              send_random(tiles[pick(0, tiles.size() - 1)], 50);
            end
            cycles(pick(1, 6));
          end
        end
      join
      quiet();
      check_counters();

      // A write waiting for a drain that cannot finish is dropped, and the rasterizer moves again.
      start_section("drain_withdrawn");
      set_tiles(hits, 12, 15, 3, 1);
      touch(hits, 32'h3E00_0000);
      quiet();
      set_tiles(parked, 0, 1, 30, 1);
      l2.r_hold = 1'b1;
      foreach (parked[i]) begin
        send_flat(parked[i], 0, 32'h3E00_0000, 4'b0001);
      end
      wait_sent();
      ring_write(REG_CONTROL, CONTROL_RESET);
      ring_cycles(3);
      for (int i = 0; i < 8; i++) begin
        send_flat(hits[i % hits.size()], i, 32'h3D80_0000, 4'b1111);
      end
      cycles(60);
      if (rast_queue.size() != 7) begin
        fail("quads taken while a ring write waited for the drain");
      end
      ring_reset_for(45.0);
      cycles(120);
      if (rast_queue.size() != 0 || rast_valid === 1'b1) begin
        fail("rast_ready stayed low after the ring reset dropped the waiting write");
      end
      l2.r_hold = 1'b0;
      quiet();

      // A command already started runs to the end, and STATUS shows it running to a fresh node.
      start_section("command_running");
      l2.b_latency_min = 60;
      l2.b_latency_max = 100;
      random_traffic(tiles, scaled(200), 50);
      quiet();
      pause_rasterizer();
      ring_write(REG_COMMAND, {30'd0, CMD_FLUSH});
      wait_l2_outstanding(0, 1, 2000);
      ring_reset_for(43.0);
      wait_ring_ready();
      saw_running = 1'b0;
      for (int i = 0; i < 40; i++) begin
        ring_read(REG_STATUS, value);
        if (value[1]) begin
          saw_running = 1'b1;
        end
        if (value[0]) begin
          break;
        end
      end
      if (!saw_running) begin
        fail("STATUS never showed the flush running after the ring reset");
      end
      sync_idle();
      if (compare_image() != 0) begin
        fail("the flush started before the ring reset did not complete");
      end
      l2_defaults();
      rast_pause = 1'b0;
      check_counters();
    endtask

    // Both resets at their minimum length, alone and together, at every offset of a ring write's transfer
    task automatic test_min_resets();
      int          tiles [$];
      int          id;
      int          hop_back;
      logic [31:0] value;
      logic [31:0] first_value;
      logic [31:0] second_value;
      longint      taken_edge;
      bit          core_hit;
      bit          ring_hit;

      control_preamble();
      region(tiles, 48, 48, 8, 8);
      for (int kind = 0; kind < 4; kind++) begin
        start_section(kind == 0 ? "core" : kind == 1 ? "ring" : kind == 2 ? "both_core_last" : "both_ring_last");
        for (int step = 0; step < 15; step++) begin
          random_traffic(tiles, 12, 50);
          first_value = 32'h3F40_0000 + 32'(step * 8 + kind);
          second_value = 32'h3F60_0000 + 32'(step * 8 + kind);
          if (kind != 0) begin
            ring_write(REG_CLEAR_DEPTH, first_value);
          end
          id = ring_post(1'b1, HOP_DUT, REG_CLEAR_DEPTH, second_value);
          wait (ring_issue_edge.exists(id));
          taken_edge = ring_issue_edge[id] + 3;
          wait_ring_edge(taken_edge);
          #(real'(step) * 2.9 + 0.13);
          core_hit = kind != 1;
          ring_hit = kind != 0;
          if (core_hit) begin
            set_core_reset(1'b0);
          end
          if (ring_hit) begin
            set_ring_reset(1'b0);
          end
          #(40.0);
          if (kind == 2) begin
            set_ring_reset(1'b1);
            #(3.3 + real'(step));
            set_core_reset(1'b1);
          end else if (kind == 3) begin
            set_core_reset(1'b1);
            #(3.3 + real'(step));
            set_ring_reset(1'b1);
          end else begin
            set_core_reset(1'b1);
            set_ring_reset(1'b1);
          end
          ring_collect(id, hop_back, value);
          if (core_hit) begin
            first_cycle_write(1'b1, 8'h07, 32'(step));
            wait_core_ready();
          end else begin
            first_cycle_write(1'b0, 8'h07, 32'(step));
          end
          quiet();
          ring_read(REG_CLEAR_DEPTH, value);
          if (core_hit && value != CLEAR_DEPTH_RESET) begin
            fail($sformatf("CLEAR_DEPTH %h after a core reset", value));
          end
        end
        check_counters();
      end

      // With test_mode 1 the synchronizers are bypassed and each reset acts at the next edge.
      start_section("test_mode");
      test_mode = 1'b1;
      hold_first = 1;
      hold_last = 0;
      ring_cycles(2);
      for (int kind = 0; kind < 3; kind++) begin
        random_traffic(tiles, 12, 50);
        cycles(pick(0, 9));
        if (kind != 1) begin
          set_core_reset(1'b0);
        end
        if (kind != 0) begin
          set_ring_reset(1'b0);
        end
        #(40.0);
        set_core_reset(1'b1);
        set_ring_reset(1'b1);
        first_cycle_write(kind != 1, 8'h07, 32'(kind));
        if (kind != 1) begin
          wait_core_ready();
        end
        quiet();
        random_traffic(tiles, 20, 50);
        quiet();
      end
      check_counters();
      test_mode = 1'b0;
      hold_first = 4;
      hold_last = 3;
      ring_cycles(2);
    endtask

    // CONSTRAINED RANDOM
    task automatic test_random();
      int tiles [$];
      int segments;
      bit cleared;
      bit reset_done;
      bit ring_reset_done;

      segments = 14;
      cleared = 1'b0;
      reset_done = 1'b0;
      ring_reset_done = 1'b0;
      for (int segment = 0; segment < segments; segment++) begin
        int action;
        start_section($sformatf("segment%0d", segment));
        case (pick(0, 3))
          0: region(tiles, pick(0, 48), pick(0, 48), pick(2, 16), pick(2, 16));
          1: set_tiles(tiles, pick(0, 8), pick(8, 15), pick(0, 200), pick(3, 8));
          2: region(tiles, pick(0, 60), pick(0, 60), 4, 4);
          default: set_tiles(tiles, 0, 15, pick(0, 200), 4);
        endcase
        rast_gap_pct = pick(0, 30);
        disp_ready_pct = pick(30, 100);
        l2_random(pick(30, 100), pick(4, 60));
        l2.r_error_pct = chance(20) ? pick(1, 20) : 0;
        l2.b_error_pct = chance(20) ? pick(1, 20) : 0;
        ring_background_pct = chance(50) ? pick(5, 50) : 0;
        node_b.refuse_pct = pick(0, 30);
        traffic_with_polling(tiles, scaled(pick(80, 400)), pick(5, 100));
        action = pick(0, 9);
        case (action)
          0, 1: set_control(3'(pick(0, 7)), chance(75), chance(85));
          2: command(CMD_FLUSH);
          3: command(CMD_INVALIDATE);
          4: begin
            if (!cleared) begin
              cleared = 1'b1;
              pause_rasterizer();
              ring_write(REG_CLEAR_DEPTH, pick_depth(32'h3E00_0000, 32'h3FC0_0000));
              command(CMD_CLEAR);
            end
          end
          5: begin
            if (!reset_done) begin
              reset_done = 1'b1;
              random_traffic(tiles, 30, 50);
              cycles(pick(0, 40));
              core_reset_for(40.0 + real'(pick(0, 100)) * 0.77);
              l2.r_error_pct = 0;
              wait_core_ready();
            end
          end
          6: begin
            if (!ring_reset_done) begin
              ring_reset_done = 1'b1;
              random_traffic(tiles, 30, 50);
              ring_reset_for(40.0 + real'(pick(0, 100)) * 0.53);
            end
          end
          default: ;
        endcase
        quiet();
        check_counters();
        set_control(chance(70) ? FUNC_LESS : 3'(pick(0, 7)), chance(80), chance(90));
      end
      rast_gap_pct = 0;
      disp_ready_pct = 100;
      ring_background_pct = 0;
      node_b.refuse_pct = 0;
      l2_defaults();
    endtask

    // RUN
    task automatic run_test();
      real reset_ns;
      reset_ns = test_name == "min_resets" ? 40.0 : 100.3;
      if (!$value$plusargs("scale=%d", scale_pct)) begin
        scale_pct = 100;
      end
      filler_index = 0;
      filler_depth = 32'h3DC0_0000;
      start_up(reset_ns);
      case (test_name)
        "workload":    test_workload();
        "fill_evict":  test_fill_evict();
        "hazards":     test_hazards();
        "depth":       test_depth();
        "commands":    test_commands();
        "errors":      test_errors();
        "ring":        test_ring();
        "core_reset":  test_core_reset();
        "ring_reset":  test_ring_reset();
        "min_resets":  test_min_resets();
        "random":      test_random();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    task automatic finish_run();
      start_section("final");
      rast_pause = 1'b0;
      rast_gap_pct = 0;
      disp_hold = 1'b0;
      disp_ready_pct = 100;
      ring_background_pct = 0;
      l2_defaults();
      wait_sent();
      command(CMD_FLUSH);
      check_counters();
      errors += l2.errors;
      note($sformatf("%0d quads in, %0d dispatched, %0d fills, %0d write-backs, %0d cycles", model_quads_in,
                     model_quads_out, l2.fills, l2.writebacks, cycle));
      note($sformatf("HiZ reads beyond one per quad and one per fill %0d, sweep writes of word 0 repeated in reset %0d",
                     hiz_extra_reads, reset_sweep_writes));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    endtask

  endclass

  // MAIN
  zrop_tests tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    ring_period = 10.0;
    ring_offset = 2.37;
    max_ns = 400000;
    errors = 0;
    stopping = 1'b0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    section = "setup";
    clk = 1'b0;
    clk_ring = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    hold_first = 4;
    hold_last = 3;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    rast_valid = 1'b0;
    rast_x = '0;
    rast_y = '0;
    rast_depth = '0;
    rast_coverage = '0;
    rast_prim = '0;
    rast_taken = 1'b0;
    rast_pause = 1'b0;
    rast_gap_pct = 0;
    rast_current.timed = 1'b0;
    disp_ready = 1'b0;
    disp_ready_pct = 100;
    disp_hold = 1'b0;
    master_valid = 1'b0;
    master_write = 1'b0;
    master_hop = '0;
    master_addr = '0;
    master_data = '0;
    ring_background_pct = 0;
    ring_next_id = 0;
    seen_valid = 1'b0;
    node_held_then = 1'b0;
    node_maybe_then = 1'b1;
    core_held_then = 1'b0;
    core_maybe_then = 1'b1;
    node_ready_then = 1'b0;
    ring_settled = 0;
    pushes = 0;
    pushes_since_answer = 0;
    pushes_since_idle = 0;
    pushes_sure = 1'b0;
    pushes_since_core_reset = 0;
    last_push_edge = -100;
    last_reset_edge = 0;
    shadow_window_end = 0;
    command_pushes = 0;
    core_held_before = 1'b0;
    core_ever_before = 1'b0;
    ready_seen_after_reset = 1'b0;
    core_resync_due = 1'b0;
    prev_disp_valid = 1'b0;
    prev_arvalid = 1'b0;
    prev_awvalid = 1'b0;
    prev_wvalid = 1'b0;
    timed_accepts = 0;
    timed_latency_max = 0;
    timed_dispatched = 0;
    stall_count_on = 1'b0;
    stall_cycles = 0;
    dispatch_shown_since = 0;
    last_accept_cycle = 0;
    last_dispatch_cycle = 0;
    last_progress = 0;
    last_l2_count = 0;
    for (int i = 0; i < 16; i++) begin
      ring_held_history[i] = 1'b1;
      history_in[i] = 0;
      history_out[i] = 0;
      history_fills[i] = 0;
    end
    cfg[0] = CONTROL_RESET;
    cfg[1] = CLEAR_DEPTH_RESET;
    cfg[2] = 32'h0;
    cfg[3] = 32'h0;
    for (int r = 0; r < 4; r++) begin
      cfg_unsure[r] = 1'b0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_cleared[t] = 1'b0;
      tile_dirty_cleared[t] = 1'b0;
      store_kind[t] = 0;
      store_min[t] = '0;
      store_max[t] = '0;
      tile_written[t] = 1'b0;
    end
    clear_counts();
    fill_surface(0);
    fill_surface(1);
    for (int t = 0; t < TILES; t++) begin
      model_from_l2(t);
    end

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_offset);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(real'(max_ns));
        fail($sformatf("watchdog: run longer than %0d ns", max_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    note($sformatf("seed %0d, clk %0.3f ns, clk_ring %0.3f ns", seed, clk_period, ring_period));
    tests = new();
    tests.run_test();
    tests.finish_run();
  end

endmodule
