// Depth cache banks with the S4 to S7 read, compare, merge and write.
module zrop_rmw (
  input  logic         clk,
  input  logic         rst,

  // S4 CANDIDATE
  input  logic         s4_valid,
  input  logic         s4_skip,
  input  logic [3:0]   s4_entry,
  input  logic [5:0]   s4_line,
  input  logic [7:0]   s4_x,
  input  logic [7:0]   s4_y,
  input  logic [127:0] s4_depth,
  input  logic [3:0]   s4_coverage,
  input  logic [15:0]  s4_prim,
  output logic         s4_take,

  // CONFIGURATION
  input  logic [2:0]   cfg_func,
  input  logic         cfg_write,
  input  logic [31:0]  clear_depth,

  // LINE STATE
  output logic [5:0]   fc_line,
  output logic [3:0]   fc_quad,
  input  logic         fc_flag,
  output logic [5:0]   s6_line,
  input  logic [15:0]  s6_line_min,
  input  logic [15:0]  s6_line_max,
  output logic         s7_write,
  output logic [5:0]   s7_line,
  output logic [3:0]   s7_quad,
  output logic [15:0]  s7_min,
  output logic [15:0]  s7_max,

  // ENTRY RELEASE
  output logic         free_valid,
  output logic [3:0]   free_entry,

  // S7 TO DISPATCH
  output logic         s7_valid,
  output logic [7:0]   s7_x,
  output logic [7:0]   s7_y,
  output logic [3:0]   s7_coverage,
  output logic [15:0]  s7_prim,

  // BANK HOLD FOR FILL AND EVICTION
  input  logic         hold_req,
  output logic         hold_grant,
  input  logic [3:0]   hold_ce,
  input  logic [3:0]   hold_we,
  input  logic [31:0]  hold_addr,
  input  logic [511:0] hold_wdata,
  output logic [511:0] bank_rdata,

  output logic         empty
);

  // PIPELINE REGISTERS
  logic         r4_valid;
  logic         r4_skip;
  logic [3:0]   r4_entry;
  logic [5:0]   r4_line;
  logic [7:0]   r4_x;
  logic [7:0]   r4_y;
  logic [127:0] r4_depth;
  logic [3:0]   r4_coverage;
  logic [15:0]  r4_prim;

  logic         r5_valid;
  logic         r5_skip;
  logic [3:0]   r5_entry;
  logic [5:0]   r5_line;
  logic [7:0]   r5_x;
  logic [7:0]   r5_y;
  logic [127:0] r5_depth;
  logic [3:0]   r5_coverage;
  logic [15:0]  r5_prim;
  logic [15:0]  r5_qmin;
  logic [15:0]  r5_qmax;
  logic         r5_fc;
  logic [127:0] r5_stored;

  logic         r6_valid;
  logic         r6_write;
  logic [1:0]   r6_bank;
  logic [7:0]   r6_addr;
  logic [127:0] r6_wdata;
  logic [7:0]   r6_x;
  logic [7:0]   r6_y;
  logic [3:0]   r6_coverage;
  logic [15:0]  r6_prim;
  logic [5:0]   r6_line;
  logic [3:0]   r6_quad;
  logic [15:0]  r6_min;
  logic [15:0]  r6_max;

  // S4: BANK ARBITRATION
  // The write in S7 wins its bank; a held bank set stops every read.
  logic [1:0] s4_bank;
  logic [7:0] s4_addr;
  logic       conflict;
  logic       s4_read;

  assign s4_bank = {s4_y[0], s4_x[0]};
  assign s4_addr = {s4_line, s4_y[1], s4_x[1]};
  assign conflict = r6_valid & r6_write & (r6_bank == s4_bank);
  assign s4_take = s4_valid & (s4_skip | (~hold_req & ~conflict));
  assign s4_read = s4_take & ~s4_skip;

  assign hold_grant = hold_req & ~(r4_valid & ~r4_skip) & ~(r5_valid & ~r5_skip) & ~(r6_valid & r6_write);

  // BANKS
  logic         bank_ce [4];
  logic         bank_we [4];
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];
  logic [127:0] bank_out [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (hold_grant) begin
        bank_ce[b] = hold_ce[b];
        bank_we[b] = hold_we[b];
        bank_addr[b] = hold_addr[8*b +: 8];
        bank_wdata[b] = hold_wdata[128*b +: 128];
      end else if (r6_valid & r6_write & (r6_bank == b[1:0])) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = r6_addr;
        bank_wdata[b] = r6_wdata;
      end else begin
        bank_ce[b] = s4_read & (s4_bank == b[1:0]);
        bank_we[b] = 1'b0;
        bank_addr[b] = s4_addr;
        bank_wdata[b] = r6_wdata;
      end
    end
  end

  zrop_sram_256x128 bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_out[0])
  );

  zrop_sram_256x128 bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_out[1])
  );

  zrop_sram_256x128 bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_out[2])
  );

  zrop_sram_256x128 bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_out[3])
  );

  assign bank_rdata = {bank_out[3], bank_out[2], bank_out[1], bank_out[0]};

  // R4
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= s4_take;
    end
  end

  // Pipeline data after S4 never stalls, so it loads every cycle and only the valid bits count.
  // Data after S4 never stalls, so it loads every cycle and only the valid bits count.
  always_ff @(posedge clk) begin
    r4_skip <= s4_skip;
    r4_entry <= s4_entry;
    r4_line <= s4_line;
    r4_x <= s4_x;
    r4_y <= s4_y;
    r4_depth <= s4_depth;
    r4_coverage <= s4_coverage;
    r4_prim <= s4_prim;
  end

  // S5: BANK DATA REGISTER AND BOUNDS OF THE QUAD
  // The covered range is formed again here rather than carried through the table.
  logic [15:0] s5_qmin;
  logic [15:0] s5_qmax;

  logic [63:0] masked_floor;
  logic [67:0] masked_key;
  logic [15:0] min_low;
  logic [15:0] min_high;
  logic [16:0] max_low;
  logic [16:0] max_high;
  logic [16:0] max_key;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      masked_floor[16*i +: 16] = r4_coverage[i] ? r4_depth[32*i + 15 +: 16] : 16'hFFFF;
      masked_key[17*i +: 17] = r4_coverage[i] ? {r4_depth[32*i + 15 +: 16], r4_depth[32*i +: 15] != 15'd0} : 17'd0;
    end
  end

  assign min_low = masked_floor[15:0] < masked_floor[31:16] ? masked_floor[15:0] : masked_floor[31:16];
  assign min_high = masked_floor[47:32] < masked_floor[63:48] ? masked_floor[47:32] : masked_floor[63:48];
  assign s5_qmin = min_low < min_high ? min_low : min_high;
  assign max_low = masked_key[16:0] > masked_key[33:17] ? masked_key[16:0] : masked_key[33:17];
  assign max_high = masked_key[50:34] > masked_key[67:51] ? masked_key[50:34] : masked_key[67:51];
  assign max_key = max_low > max_high ? max_low : max_high;
  assign s5_qmax = max_key[16:1] + {15'd0, max_key[0]};

  assign fc_line = r4_line;
  assign fc_quad = {r4_y[1:0], r4_x[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_skip <= r4_skip;
    r5_entry <= r4_entry;
    r5_line <= r4_line;
    r5_x <= r4_x;
    r5_y <= r4_y;
    r5_depth <= r4_depth;
    r5_coverage <= r4_coverage;
    r5_prim <= r4_prim;
    r5_qmin <= s5_qmin;
    r5_qmax <= s5_qmax;
    r5_fc <= fc_flag;
    r5_stored <= bank_out[{r4_y[0], r4_x[0]}];
  end

  // S6: PER-PIXEL COMPARE AND MERGE
  logic [3:0]   pass;
  logic [127:0] merged;
  logic [3:0]   s6_coverage;
  logic         s6_any_write;

  // A cleared pixel reads CLEAR_DEPTH as it is at the compare: every pixel of a flagged word,
  // and any pixel stored with bit 31 set. A write to a flagged word stores that mark in its
  // failing pixels, so they stay cleared after the word's flag goes.
  localparam logic [31:0] CLEARED_PIXEL = 32'h8000_0000;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] incoming;
      logic [31:0] current;
      logic [31:0] kept;
      logic        cleared;
      logic        result;
      incoming = r5_depth[32*i +: 32];
      cleared = r5_fc | r5_stored[32*i + 31];
      current = cleared ? clear_depth : r5_stored[32*i +: 32];
      kept = cleared ? CLEARED_PIXEL : r5_stored[32*i +: 32];
      case (cfg_func)
        3'd0: result = 1'b0;
        3'd1: result = incoming < current;
        3'd2: result = incoming == current;
        3'd3: result = incoming <= current;
        3'd4: result = incoming > current;
        3'd5: result = incoming != current;
        3'd6: result = incoming >= current;
        default: result = 1'b1;
      endcase
      pass[i] = r5_coverage[i] & result;
      merged[32*i +: 32] = pass[i] ? incoming : kept;
    end
  end

  assign s6_coverage = r5_skip ? r5_coverage : pass;
  assign s6_any_write = r5_valid & ~r5_skip & cfg_write & (|pass);

  // S6: LINE UPDATE
  // Bounds widen by the quad's covered range, which holds every depth the quad can write.
  // The widened bounds land at S7, so an S7 update of the same line is forwarded here.
  logic [15:0] current_min;
  logic [15:0] current_max;
  logic        forward;

  assign s6_line = r5_line;
  assign forward = r6_valid & r6_write & (r6_line == r5_line);
  assign current_min = forward ? r6_min : s6_line_min;
  assign current_max = forward ? r6_max : s6_line_max;


  // The entry is freed as its quad enters S7: the bank write lands at the same edge at which
  // a quad held in S3 can leave, and that quad reads the bank one edge later.
  assign free_valid = r5_valid & ~r5_skip;
  assign free_entry = r5_entry;

  // R6
  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
      r6_write <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_write <= s6_any_write;
    end
  end

  always_ff @(posedge clk) begin
    r6_bank <= {r5_y[0], r5_x[0]};
    r6_addr <= {r5_line, r5_y[1], r5_x[1]};
    r6_wdata <= merged;
    r6_x <= r5_x;
    r6_y <= r5_y;
    r6_coverage <= s6_coverage;
    r6_prim <= r5_prim;
    r6_line <= r5_line;
    r6_quad <= {r5_y[1:0], r5_x[1:0]};
    r6_min <= (r5_qmin < current_min) ? r5_qmin : current_min;
    r6_max <= (r5_qmax > current_max) ? r5_qmax : current_max;
  end

  // S7
  assign s7_valid = r6_valid;
  assign s7_x = r6_x;
  assign s7_y = r6_y;
  assign s7_coverage = r6_coverage;
  assign s7_prim = r6_prim;
  assign s7_write = r6_valid & r6_write;
  assign s7_line = r6_line;
  assign s7_quad = r6_quad;
  assign s7_min = r6_min;
  assign s7_max = r6_max;

  assign empty = ~r4_valid & ~r5_valid & ~r6_valid;

  // ASSERTIONS
  // A read never overtakes the write of an older quad on the same word.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(s4_read & r4_valid & ~r4_skip & ({r4_y, r4_x} == {s4_y, s4_x})));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(s4_read & r5_valid & ~r5_skip & ({r5_y, r5_x} == {s4_y, s4_x})));

endmodule
