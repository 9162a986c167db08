// Hierarchical-Z depth test unit of one shader cluster.
module zrop #(
  parameter int COMPRESS_PIXELS = 8
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // RASTERIZER
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [7:0]   rast_x,
  input  logic [7:0]   rast_y,
  input  logic [127:0] rast_depth,
  input  logic [3:0]   rast_coverage,
  input  logic [15:0]  rast_prim,

  // SHADER DISPATCH
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [7:0]   disp_x,
  output logic [7:0]   disp_y,
  output logic [3:0]   disp_coverage,
  output logic [15:0]  disp_prim,

  // AXI4 MASTER TO L2
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:7]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:7]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // REGISTER RING
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic ring_core_rst;
  logic ring_rst;
  logic core_ring_rst;

  zrop_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  zrop_reset_sync u_rst_core_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_core_rst)
  );

  zrop_reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  zrop_reset_sync u_rst_ring_core (
    .clk       (clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out   (core_ring_rst)
  );

  // REGISTER RING AND REGISTERS
  logic         fifo_valid;
  logic [7:0]   fifo_addr;
  logic [31:0]  fifo_data;
  logic         fifo_pop;
  logic [511:0] status_image;
  logic         core_idle_now;
  logic [2:0]   cfg_func;
  logic         cfg_write;
  logic         cfg_hiz_enable;
  logic [31:0]  cfg_clear_depth;
  logic [39:8]  cfg_base;
  logic         drain_req;
  logic         core_drained;
  logic         cmd_start;
  logic [1:0]   cmd_code;
  logic         cmd_busy;
  logic         sweep_busy;
  logic         ev_quad_in;
  logic         ev_rejected;
  logic         ev_trivial;
  logic         ev_quad_out;
  logic         ev_miss;
  logic         ev_eviction;
  logic         axi_rd_error;
  logic         axi_wr_error;

  zrop_ring u_ring (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_core_rst  (ring_core_rst),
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
    .clk            (clk),
    .core_rst       (core_rst),
    .core_ring_rst  (core_ring_rst),
    .fifo_valid     (fifo_valid),
    .fifo_addr      (fifo_addr),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .status_image   (status_image),
    .core_idle_now  (core_idle_now)
  );

  zrop_regs u_regs (
    .clk             (clk),
    .core_rst        (core_rst),
    .core_ring_rst   (core_ring_rst),
    .fifo_valid      (fifo_valid),
    .fifo_addr       (fifo_addr),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .cfg_func        (cfg_func),
    .cfg_write       (cfg_write),
    .cfg_hiz_enable  (cfg_hiz_enable),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_base        (cfg_base),
    .drain_req       (drain_req),
    .core_drained    (core_drained),
    .cmd_start       (cmd_start),
    .cmd_code        (cmd_code),
    .cmd_busy        (cmd_busy),
    .sweep_busy      (sweep_busy),
    .ev_quad_in      (ev_quad_in),
    .ev_rejected     (ev_rejected),
    .ev_trivial      (ev_trivial),
    .ev_quad_out     (ev_quad_out),
    .ev_miss         (ev_miss),
    .ev_eviction     (ev_eviction),
    .axi_rd_error    (axi_rd_error),
    .axi_wr_error    (axi_wr_error),
    .status_image    (status_image),
    .core_idle_now   (core_idle_now)
  );

  // INPUT, S1 AND S2
  logic         accept_enable;
  logic         hiz_block;
  logic         s3_exit;
  logic         r0_valid;
  logic [11:0]  r0_tile;
  logic         s1_load;
  logic         s2_load;
  logic         r2_valid;
  logic [7:0]   r2_x;
  logic [7:0]   r2_y;
  logic [11:0]  r2_tile;
  logic [127:0] r2_depth;
  logic [3:0]   r2_coverage;
  logic [15:0]  r2_prim;
  logic [15:0]  r2_qmin;
  logic [15:0]  r2_qmax;
  logic         input_empty;

  assign accept_enable = ~drain_req & ~cmd_busy & ~sweep_busy;

  zrop_input u_input (
    .clk           (clk),
    .rst           (core_rst),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_x        (rast_x),
    .rast_y        (rast_y),
    .rast_depth    (rast_depth),
    .rast_coverage (rast_coverage),
    .rast_prim     (rast_prim),
    .accept_enable (accept_enable),
    .hiz_block     (hiz_block),
    .s3_exit       (s3_exit),
    .r0_valid      (r0_valid),
    .r0_tile       (r0_tile),
    .s1_load       (s1_load),
    .s2_load       (s2_load),
    .r2_valid      (r2_valid),
    .r2_x          (r2_x),
    .r2_y          (r2_y),
    .r2_tile       (r2_tile),
    .r2_depth      (r2_depth),
    .r2_coverage   (r2_coverage),
    .r2_prim       (r2_prim),
    .r2_qmin       (r2_qmin),
    .r2_qmax       (r2_qmax),
    .empty         (input_empty),
    .ev_quad_in    (ev_quad_in)
  );

  // TAGS
  logic [31:0]  clear_depth;
  logic [31:0]  clear_entry;
  logic         r2_line_hit;
  logic [5:0]   r2_line;
  logic [15:0]  r2_line_min;
  logic [15:0]  r2_line_max;
  logic         s3_hit;
  logic [5:0]   s3_line;
  logic         s3_ready;
  logic         touch_valid;
  logic [5:0]   touch_line;
  logic [5:0]   fc_line;
  logic [3:0]   fc_quad;
  logic         fc_flag;
  logic [5:0]   s6_line;
  logic [15:0]  s6_line_min;
  logic [15:0]  s6_line_max;
  logic         s7_write;
  logic [5:0]   s7_line;
  logic [3:0]   s7_quad;
  logic [15:0]  s7_min;
  logic [15:0]  s7_max;
  logic [3:0]   alloc_set;
  logic [3:0]   set_valid;
  logic [3:0]   set_filling;
  logic [1:0]   set_lru_way;
  logic         commit_valid;
  logic [5:0]   commit_line;
  logic [7:0]   commit_tag;
  logic [5:0]   read_line;
  logic         read_valid;
  logic         read_dirty;
  logic [7:0]   read_tag;
  logic [15:0]  read_fc;
  logic         clean_valid;
  logic [5:0]   clean_line;
  logic         fill_done_valid;
  logic [5:0]   fill_done_line;
  logic         fill_done_cleared;
  logic [31:0]  fill_done_entry;
  logic         invalidate_all;

  zrop_tags u_tags (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .r0_tile           (r0_tile),
    .s1_load           (s1_load),
    .s2_load           (s2_load),
    .r2_line_hit       (r2_line_hit),
    .r2_line           (r2_line),
    .r2_line_min       (r2_line_min),
    .r2_line_max       (r2_line_max),
    .r2_tile           (r2_tile),
    .s3_hit            (s3_hit),
    .s3_line           (s3_line),
    .s3_ready          (s3_ready),
    .touch_valid       (touch_valid),
    .touch_line        (touch_line),
    .fc_line           (fc_line),
    .fc_quad           (fc_quad),
    .fc_flag           (fc_flag),
    .s6_line           (s6_line),
    .s6_line_min       (s6_line_min),
    .s6_line_max       (s6_line_max),
    .s7_write          (s7_write),
    .s7_line           (s7_line),
    .s7_quad           (s7_quad),
    .s7_min            (s7_min),
    .s7_max            (s7_max),
    .alloc_set         (alloc_set),
    .set_valid         (set_valid),
    .set_filling       (set_filling),
    .set_lru_way       (set_lru_way),
    .commit_valid      (commit_valid),
    .commit_line       (commit_line),
    .commit_tag        (commit_tag),
    .read_line         (read_line),
    .read_valid        (read_valid),
    .read_dirty        (read_dirty),
    .read_tag          (read_tag),
    .read_fc           (read_fc),
    .clean_valid       (clean_valid),
    .clean_line        (clean_line),
    .fill_done_valid   (fill_done_valid),
    .fill_done_line    (fill_done_line),
    .fill_done_cleared (fill_done_cleared),
    .fill_done_entry   (fill_done_entry),
    .invalidate_all    (invalidate_all),
    .clear_entry       (clear_entry)
  );

  // HIZ STORE AND TEST
  logic         wb_pending;
  logic [11:0]  wb_pending_tile;
  logic         s3_reject;
  logic         s3_trivial;
  logic         maint_valid;
  logic         maint_ready;
  logic [1:0]   maint_op;
  logic [11:0]  maint_tile;
  logic [127:0] maint_data;
  logic         maint_rsp_valid;
  logic [127:0] maint_rsp_data;
  logic         sweep_clear;

  zrop_hiz u_hiz (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .r0_valid        (r0_valid),
    .r0_tile         (r0_tile),
    .s1_load         (s1_load),
    .s2_load         (s2_load),
    .hiz_block       (hiz_block),
    .r2_tile         (r2_tile),
    .r2_qmin         (r2_qmin),
    .r2_qmax         (r2_qmax),
    .r2_line_hit     (r2_line_hit),
    .r2_line         (r2_line),
    .r2_line_min     (r2_line_min),
    .r2_line_max     (r2_line_max),
    .s3_hit          (s3_hit),
    .s3_line         (s3_line),
    .s3_ready        (s3_ready),
    .wb_pending      (wb_pending),
    .wb_pending_tile (wb_pending_tile),
    .s3_reject       (s3_reject),
    .s3_trivial      (s3_trivial),
    .cfg_func        (cfg_func),
    .cfg_hiz_enable  (cfg_hiz_enable),
    .cfg_clear_depth (cfg_clear_depth),
    .clear_depth     (clear_depth),
    .clear_entry     (clear_entry),
    .maint_valid     (maint_valid),
    .maint_ready     (maint_ready),
    .maint_op        (maint_op),
    .maint_tile      (maint_tile),
    .maint_data      (maint_data),
    .maint_rsp_valid (maint_rsp_valid),
    .maint_rsp_data  (maint_rsp_data),
    .sweep_clear     (sweep_clear),
    .sweep_busy      (sweep_busy)
  );

  // HAZARD CHECK AND IN-FLIGHT TABLE
  logic         credit_ok;
  logic         credit_take;
  logic         s3_block;
  logic         s4_valid;
  logic         s4_skip;
  logic [3:0]   s4_entry;
  logic [5:0]   s4_line;
  logic [7:0]   s4_x;
  logic [7:0]   s4_y;
  logic [127:0] s4_depth;
  logic [3:0]   s4_coverage;
  logic [15:0]  s4_prim;
  logic         s4_take;
  logic         free_valid;
  logic [3:0]   free_entry;
  logic         miss_valid;
  logic [11:0]  miss_tile;
  logic         miss_take;
  logic [3:0]   busy_set;
  logic [3:0]   busy_ways;
  logic         convert_valid;
  logic [11:0]  convert_tile;
  logic [5:0]   convert_line;
  logic         hazard_empty;

  zrop_hazard u_hazard (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .r2_valid      (r2_valid),
    .r2_x          (r2_x),
    .r2_y          (r2_y),
    .r2_depth      (r2_depth),
    .r2_coverage   (r2_coverage),
    .r2_prim       (r2_prim),
    .s3_hit        (s3_hit),
    .s3_line       (s3_line),
    .s3_ready      (s3_ready),
    .s3_reject     (s3_reject),
    .s3_trivial    (s3_trivial),
    .cfg_write     (cfg_write),
    .credit_ok     (credit_ok),
    .s3_block      (s3_block),
    .s3_exit       (s3_exit),
    .credit_take   (credit_take),
    .touch_valid   (touch_valid),
    .touch_line    (touch_line),
    .ev_rejected   (ev_rejected),
    .ev_trivial    (ev_trivial),
    .s4_valid      (s4_valid),
    .s4_skip       (s4_skip),
    .s4_entry      (s4_entry),
    .s4_line       (s4_line),
    .s4_x          (s4_x),
    .s4_y          (s4_y),
    .s4_depth      (s4_depth),
    .s4_coverage   (s4_coverage),
    .s4_prim       (s4_prim),
    .s4_take       (s4_take),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .ready_valid   (fill_done_valid),
    .ready_line    (fill_done_line),
    .miss_valid    (miss_valid),
    .miss_tile     (miss_tile),
    .miss_take     (miss_take),
    .busy_set      (busy_set),
    .busy_ways     (busy_ways),
    .convert_valid (convert_valid),
    .convert_tile  (convert_tile),
    .convert_line  (convert_line),
    .empty         (hazard_empty)
  );

  // BANK READ, COMPARE AND WRITE
  logic         s7_valid;
  logic [7:0]   s7_x;
  logic [7:0]   s7_y;
  logic [3:0]   s7_coverage;
  logic [15:0]  s7_prim;
  logic         hold_req;
  logic         hold_grant;
  logic [3:0]   hold_ce;
  logic [3:0]   hold_we;
  logic [31:0]  hold_addr;
  logic [511:0] hold_wdata;
  logic [511:0] bank_rdata;
  logic         rmw_empty;

  zrop_rmw u_rmw (
    .clk         (clk),
    .rst         (core_rst),
    .s4_valid    (s4_valid),
    .s4_skip     (s4_skip),
    .s4_entry    (s4_entry),
    .s4_line     (s4_line),
    .s4_x        (s4_x),
    .s4_y        (s4_y),
    .s4_depth    (s4_depth),
    .s4_coverage (s4_coverage),
    .s4_prim     (s4_prim),
    .s4_take     (s4_take),
    .cfg_func    (cfg_func),
    .cfg_write   (cfg_write),
    .clear_depth (clear_depth),
    .fc_line     (fc_line),
    .fc_quad     (fc_quad),
    .fc_flag     (fc_flag),
    .s6_line     (s6_line),
    .s6_line_min (s6_line_min),
    .s6_line_max (s6_line_max),
    .s7_write    (s7_write),
    .s7_line     (s7_line),
    .s7_quad     (s7_quad),
    .s7_min      (s7_min),
    .s7_max      (s7_max),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .s7_valid    (s7_valid),
    .s7_x        (s7_x),
    .s7_y        (s7_y),
    .s7_coverage (s7_coverage),
    .s7_prim     (s7_prim),
    .hold_req    (hold_req),
    .hold_grant  (hold_grant),
    .hold_ce     (hold_ce),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .bank_rdata  (bank_rdata),
    .empty       (rmw_empty)
  );

  // SHADER DISPATCH
  zrop_dispatch u_dispatch (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .credit_take   (credit_take),
    .credit_ok     (credit_ok),
    .s7_valid      (s7_valid),
    .s7_x          (s7_x),
    .s7_y          (s7_y),
    .s7_coverage   (s7_coverage),
    .s7_prim       (s7_prim),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_x        (disp_x),
    .disp_y        (disp_y),
    .disp_coverage (disp_coverage),
    .disp_prim     (disp_prim),
    .ev_quad_out   (ev_quad_out)
  );

  // FILLS, EVICTIONS AND COMMANDS
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [39:7]  rd_req_addr;
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic         rd_last;
  logic         rd_error;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [39:7]  wr_req_addr;
  logic         wd_valid;
  logic         wd_ready;
  logic [255:0] wd_data;
  logic         wr_done;
  logic         wr_error;
  logic         rd_outstanding_any;
  logic         wr_outstanding_any;
  logic         fill_evict_idle;

  zrop_fill_evict #(
    .COMPRESS_PIXELS (COMPRESS_PIXELS)
  ) u_fill_evict (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_base          (cfg_base),
    .clear_depth       (clear_depth),
    .clear_entry       (clear_entry),
    .miss_valid        (miss_valid),
    .miss_tile         (miss_tile),
    .miss_take         (miss_take),
    .busy_set          (busy_set),
    .busy_ways         (busy_ways),
    .s3_block          (s3_block),
    .convert_valid     (convert_valid),
    .convert_tile      (convert_tile),
    .convert_line      (convert_line),
    .alloc_set         (alloc_set),
    .set_valid         (set_valid),
    .set_filling       (set_filling),
    .set_lru_way       (set_lru_way),
    .commit_valid      (commit_valid),
    .commit_line       (commit_line),
    .commit_tag        (commit_tag),
    .read_line         (read_line),
    .read_valid        (read_valid),
    .read_dirty        (read_dirty),
    .read_tag          (read_tag),
    .read_fc           (read_fc),
    .clean_valid       (clean_valid),
    .clean_line        (clean_line),
    .fill_done_valid   (fill_done_valid),
    .fill_done_line    (fill_done_line),
    .fill_done_cleared (fill_done_cleared),
    .fill_done_entry   (fill_done_entry),
    .s7_write          (s7_write),
    .s7_line           (s7_line),
    .invalidate_all    (invalidate_all),
    .wb_pending        (wb_pending),
    .wb_pending_tile   (wb_pending_tile),
    .maint_valid       (maint_valid),
    .maint_ready       (maint_ready),
    .maint_op          (maint_op),
    .maint_tile        (maint_tile),
    .maint_data        (maint_data),
    .maint_rsp_valid   (maint_rsp_valid),
    .maint_rsp_data    (maint_rsp_data),
    .sweep_clear       (sweep_clear),
    .sweep_busy        (sweep_busy),
    .hold_req          (hold_req),
    .hold_grant        (hold_grant),
    .hold_ce           (hold_ce),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .bank_rdata        (bank_rdata),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_addr       (rd_req_addr),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_last           (rd_last),
    .rd_error          (rd_error),
    .wr_req_valid      (wr_req_valid),
    .wr_req_ready      (wr_req_ready),
    .wr_req_addr       (wr_req_addr),
    .wd_valid          (wd_valid),
    .wd_ready          (wd_ready),
    .wd_data           (wd_data),
    .wr_done           (wr_done),
    .wr_error          (wr_error),
    .cmd_start         (cmd_start),
    .cmd_code          (cmd_code),
    .cmd_busy          (cmd_busy),
    .ev_miss           (ev_miss),
    .ev_eviction       (ev_eviction),
    .axi_rd_error      (axi_rd_error),
    .axi_wr_error      (axi_wr_error),
    .idle              (fill_evict_idle)
  );

  // AXI4 MASTER
  zrop_axi u_axi (
    .clk                (clk),
    .rst                (core_rst),
    .accept_enable      (~sweep_busy),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_addr        (rd_req_addr),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .rd_last            (rd_last),
    .rd_error           (rd_error),
    .wr_req_valid       (wr_req_valid),
    .wr_req_ready       (wr_req_ready),
    .wr_req_addr        (wr_req_addr),
    .wd_valid           (wd_valid),
    .wd_ready           (wd_ready),
    .wd_data            (wd_data),
    .wr_done            (wr_done),
    .wr_error           (wr_error),
    .rd_outstanding_any (rd_outstanding_any),
    .wr_outstanding_any (wr_outstanding_any),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp)
  );

  // DRAIN
  // A drain request counts only once rast_ready has fallen, since a quad may still be accepted
  // in the cycle the request rises.
  assign core_drained = ~(drain_req & rast_ready) & input_empty & hazard_empty & rmw_empty & fill_evict_idle & ~rd_outstanding_any & ~wr_outstanding_any & ~cmd_busy & ~sweep_busy;

  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
