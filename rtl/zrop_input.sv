// Rasterizer skid buffer, input register and the first two pipeline stages.
module zrop_input (
  input  logic         clk,
  input  logic         rst,

  // RASTERIZER
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [7:0]   rast_x,
  input  logic [7:0]   rast_y,
  input  logic [127:0] rast_depth,
  input  logic [3:0]   rast_coverage,
  input  logic [15:0]  rast_prim,

  // FLOW CONTROL
  input  logic         accept_enable,   // low while draining, sweeping or running a command
  input  logic         hiz_block,       // HiZ store busy with maintenance, S1 waits
  input  logic         s3_exit,         // quad in R2 leaves S3

  // S1 LOOKUP ADDRESS
  output logic         r0_valid,
  output logic [11:0]  r0_tile,
  output logic         s1_load,         // R0 moves into R1 at this edge
  output logic         s2_load,         // R1 moves into R2 at this edge

  // S3 INPUT
  output logic         r2_valid,
  output logic [7:0]   r2_x,
  output logic [7:0]   r2_y,
  output logic [11:0]  r2_tile,
  output logic [127:0] r2_depth,
  output logic [3:0]   r2_coverage,
  output logic [15:0]  r2_prim,
  output logic [15:0]  r2_qmin,
  output logic [15:0]  r2_qmax,

  output logic         empty,
  output logic         ev_quad_in
);

  localparam logic [31:0] DEPTH_ONE = 32'h3F80_0000;

  // INPUT REGISTER AND SKID
  logic         ready_q;
  logic         skid_valid;
  logic [7:0]   skid_x;
  logic [7:0]   skid_y;
  logic [127:0] skid_depth;
  logic [3:0]   skid_coverage;
  logic [15:0]  skid_prim;
  logic [7:0]   r0_x;
  logic [7:0]   r0_y;
  logic [127:0] r0_depth;
  logic [3:0]   r0_coverage;
  logic [15:0]  r0_prim;
  logic         accept;
  logic         r0_free;
  logic         skid_valid_next;

  assign rast_ready = ready_q;
  assign accept = rast_valid & ready_q;
  assign ev_quad_in = accept;

  // R0 leaves when R1 is free and the HiZ read is not blocked.
  logic r1_valid;
  logic r1_free;
  assign r1_free = ~r1_valid | s2_load;
  assign s1_load = r0_valid & r1_free & ~hiz_block;
  assign r0_free = ~r0_valid | s1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else if (r0_free) begin
      r0_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_free) begin
      if (skid_valid) begin
        r0_x <= skid_x;
        r0_y <= skid_y;
        r0_depth <= skid_depth;
        r0_coverage <= skid_coverage;
        r0_prim <= skid_prim;
      end else begin
        r0_x <= rast_x;
        r0_y <= rast_y;
        r0_depth <= rast_depth;
        r0_coverage <= rast_coverage;
        r0_prim <= rast_prim;
      end
    end
  end

  // The skid takes a quad that arrives while R0 is held; rast_ready is low while it is full.
  assign skid_valid_next = skid_valid ? ~r0_free : accept & ~r0_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~r0_free) begin
      skid_x <= rast_x;
      skid_y <= rast_y;
      skid_depth <= rast_depth;
      skid_coverage <= rast_coverage;
      skid_prim <= rast_prim;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & ~skid_valid_next;
    end
  end

  // S1: LOOKUP ADDRESSES
  assign r0_tile = {r0_y[7:2], r0_x[7:2]};

  // S1: CLAMP
  // A pixel's floor code is its bits 30:15; the ceiling adds one when bits 14:0 are not zero.
  logic [127:0] s1_depth;
  logic [3:0]   s1_round_up;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      pattern = r0_depth[32*i +: 32];
      if (pattern[31]) begin
        pattern = 32'h0;
      end else if (pattern > DEPTH_ONE) begin
        pattern = DEPTH_ONE;
      end
      s1_depth[32*i +: 32] = pattern;
      s1_round_up[i] = pattern[14:0] != 15'd0;
    end
  end

  // R1
  logic [7:0]   r1_x;
  logic [7:0]   r1_y;
  logic [127:0] r1_depth;
  logic [3:0]   r1_coverage;
  logic [15:0]  r1_prim;
  logic [3:0]   r1_round_up;
  logic         r2_free;

  assign r2_free = ~r2_valid | s3_exit;
  assign s2_load = r1_valid & r2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (r1_free) begin
      r1_valid <= s1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      r1_x <= r0_x;
      r1_y <= r0_y;
      r1_depth <= s1_depth;
      r1_coverage <= r0_coverage;
      r1_prim <= r0_prim;
      r1_round_up <= s1_round_up;
    end
  end

  // S2: MIN AND MAX CODES OF THE COVERED PIXELS
  // The maximum is taken over {floor, round-up}, whose order agrees with the ceiling's, and
  // rounded up once at the end.
  logic [63:0] masked_floor;
  logic [67:0] masked_key;
  logic [15:0] s2_min_low;
  logic [15:0] s2_min_high;
  logic [16:0] s2_max_low;
  logic [16:0] s2_max_high;
  logic [16:0] s2_max_key;
  logic [15:0] s2_qmin;
  logic [15:0] s2_qmax;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      masked_floor[16*i +: 16] = r1_coverage[i] ? r1_depth[32*i + 15 +: 16] : 16'hFFFF;
      masked_key[17*i +: 17] = r1_coverage[i] ? {r1_depth[32*i + 15 +: 16], r1_round_up[i]} : 17'd0;
    end
  end

  assign s2_min_low = masked_floor[15:0] < masked_floor[31:16] ? masked_floor[15:0] : masked_floor[31:16];
  assign s2_min_high = masked_floor[47:32] < masked_floor[63:48] ? masked_floor[47:32] : masked_floor[63:48];
  assign s2_qmin = s2_min_low < s2_min_high ? s2_min_low : s2_min_high;
  assign s2_max_low = masked_key[16:0] > masked_key[33:17] ? masked_key[16:0] : masked_key[33:17];
  assign s2_max_high = masked_key[50:34] > masked_key[67:51] ? masked_key[50:34] : masked_key[67:51];
  assign s2_max_key = s2_max_low > s2_max_high ? s2_max_low : s2_max_high;
  assign s2_qmax = s2_max_key[16:1] + {15'd0, s2_max_key[0]};

  // R2
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else if (r2_free) begin
      r2_valid <= s2_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      r2_x <= r1_x;
      r2_y <= r1_y;
      r2_depth <= r1_depth;
      r2_coverage <= r1_coverage;
      r2_prim <= r1_prim;
      r2_qmin <= s2_qmin;
      r2_qmax <= s2_qmax;
    end
  end

  assign r2_tile = {r2_y[7:2], r2_x[7:2]};

  assign empty = ~skid_valid & ~r0_valid & ~r1_valid & ~r2_valid;

endmodule
