// Base-plus-delta compressor and bound recompute for tile evictions.
module zrop_compress #(
  parameter int COMPRESS_PIXELS = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  // SLICES IN
  input  logic                          in_valid,
  input  logic                          in_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COMPRESS_PIXELS*32-1:0] in_pixels,   // bit 31 of each pixel is clear after the input clamp
  /* verilator lint_on UNUSEDSIGNAL */

  // COMPRESSED BEATS
  output logic                          beat_valid,
  output logic [1:0]                    beat_index,
  output logic [255:0]                  beat_data,

  // TILE RESULT
  output logic                          tile_done,
  output logic                          tile_fits,
  output logic [15:0]                   tile_min_code,
  output logic [15:0]                   tile_max_code
);

  // A beat leaves LATENCY cycles after the slice that completes it is taken.
  // The tile result follows one cycle after the last beat.
  localparam int LATENCY = 2;
  localparam int GROUPS = COMPRESS_PIXELS / 8;
  localparam int QUADS = COMPRESS_PIXELS / 4;
  localparam int SLICES = 64 / COMPRESS_PIXELS;
  localparam int INDEX_BITS = (COMPRESS_PIXELS == 8) ? 3 : 2;

  // SLICE COUNT
  logic [INDEX_BITS-1:0] slice_count;
  logic [INDEX_BITS-1:0] slice_index;

  assign slice_index = in_first ? '0 : slice_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_count <= '0;
    end else if (in_valid) begin
      slice_count <= slice_index + 1'b1;
    end
  end

  // STAGE VALIDS
  logic [LATENCY:0] stage_valid;   // bit s set while stage s holds a slice
  logic             valid_1;
  logic             valid_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:0], in_valid};
    end
  end

  assign valid_1 = stage_valid[1];
  assign valid_2 = stage_valid[2];

  // STAGE 0: INPUT REGISTER
  logic [INDEX_BITS-1:0] index_0;
  logic [30:0]           pattern_0 [COMPRESS_PIXELS];

  always_ff @(posedge clk) begin
    index_0 <= slice_index;
    for (int i = 0; i < COMPRESS_PIXELS; i++) begin
      pattern_0[i] <= in_pixels[32*i +: 31];
    end
  end

  // STAGE 1: PAIR AND QUAD MIN/MAX
  logic [30:0] pair_min [COMPRESS_PIXELS/2];
  logic [30:0] pair_max [COMPRESS_PIXELS/2];
  logic [30:0] quad_min [QUADS];
  logic [30:0] quad_max [QUADS];

  always_comb begin
    for (int k = 0; k < COMPRESS_PIXELS/2; k++) begin
      if (pattern_0[2*k] < pattern_0[2*k+1]) begin
        pair_min[k] = pattern_0[2*k];
        pair_max[k] = pattern_0[2*k+1];
      end else begin
        pair_min[k] = pattern_0[2*k+1];
        pair_max[k] = pattern_0[2*k];
      end
    end

    for (int q = 0; q < QUADS; q++) begin
      quad_min[q] = (pair_min[2*q] < pair_min[2*q+1]) ? pair_min[2*q] : pair_min[2*q+1];
      quad_max[q] = (pair_max[2*q] < pair_max[2*q+1]) ? pair_max[2*q+1] : pair_max[2*q];
    end
  end

  logic [INDEX_BITS-1:0] index_1;
  logic [30:0]           quad_min_1 [QUADS];
  logic [30:0]           quad_max_1 [QUADS];
  logic [11:0]           low_1 [COMPRESS_PIXELS];   // deltas need only the low 12 bits

  always_ff @(posedge clk) begin
    index_1 <= index_0;
    for (int q = 0; q < QUADS; q++) begin
      quad_min_1[q] <= quad_min[q];
      quad_max_1[q] <= quad_max[q];
    end
    for (int i = 0; i < COMPRESS_PIXELS; i++) begin
      low_1[i] <= pattern_0[i][11:0];
    end
  end

  // STAGE 2: GROUP BASE AND DELTAS
  logic [30:0]  group_min [GROUPS];
  logic [30:0]  group_max [GROUPS];
  logic [127:0] group_word [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_min[g] = (quad_min_1[2*g] < quad_min_1[2*g+1]) ? quad_min_1[2*g] : quad_min_1[2*g+1];
      group_max[g] = (quad_max_1[2*g] < quad_max_1[2*g+1]) ? quad_max_1[2*g+1] : quad_max_1[2*g];
      group_word[g][31:0] = {1'b1, group_min[g]};
      for (int j = 0; j < 8; j++) begin
        group_word[g][32+12*j +: 12] = low_1[8*g+j] - group_min[g][11:0];
      end
    end
  end

  // With 8 pixels a cycle the even group waits in the low half of the beat.
  logic [1:0] half_load;

  always_comb begin
    if (COMPRESS_PIXELS == 16) begin
      half_load = 2'b11;
    end else begin
      half_load[0] = valid_1 && !index_1[0];
      half_load[1] = valid_1 && index_1[0];
    end
  end

  logic [INDEX_BITS-1:0] index_2;
  logic [30:0]           group_max_2 [GROUPS];

  assign beat_valid = valid_2 && (COMPRESS_PIXELS == 16 || index_2[0]);
  assign beat_index = index_2[INDEX_BITS-1 -: 2];

  always_ff @(posedge clk) begin
    index_2 <= index_1;
    for (int g = 0; g < GROUPS; g++) begin
      group_max_2[g] <= group_max[g];
    end
    for (int h = 0; h < 2; h++) begin
      if (half_load[h]) begin
        beat_data[128*h +: 128] <= group_word[(GROUPS == 2) ? h : 0];
      end
    end
  end

  // STAGE 3: FIT TEST AND TILE BOUNDS
  logic [30:0] base_2 [GROUPS];
  logic        slice_fits;
  logic [15:0] slice_min_code;
  logic [15:0] slice_max_code;

  always_comb begin
    if (COMPRESS_PIXELS == 16) begin
      base_2[0] = beat_data[30:0];
      base_2[GROUPS-1] = beat_data[158:128];
    end else begin
      base_2[0] = index_2[0] ? beat_data[158:128] : beat_data[30:0];
    end
  end

  always_comb begin
    logic [15:0] min_code;
    logic [15:0] max_code;

    slice_fits = 1'b1;
    slice_min_code = 16'hFFFF;
    slice_max_code = 16'h0000;
    for (int g = 0; g < GROUPS; g++) begin
      min_code = base_2[g][30:15];
      max_code = group_max_2[g][30:15] + {15'd0, |group_max_2[g][14:0]};
      slice_fits = slice_fits && (group_max_2[g] - base_2[g] < 31'd4096);
      slice_min_code = (min_code < slice_min_code) ? min_code : slice_min_code;
      slice_max_code = (max_code > slice_max_code) ? max_code : slice_max_code;
    end
  end

  logic        first_2;
  logic        last_2;
  logic        fits_total;
  logic [15:0] min_code_total;
  logic [15:0] max_code_total;
  logic        fits_sum;       // running over the slices of the tile
  logic [15:0] min_code_sum;
  logic [15:0] max_code_sum;

  assign first_2 = index_2 == '0;
  assign last_2 = index_2 == INDEX_BITS'(SLICES - 1);

  always_comb begin
    if (first_2) begin
      fits_total = slice_fits;
      min_code_total = slice_min_code;
      max_code_total = slice_max_code;
    end else begin
      fits_total = fits_sum && slice_fits;
      min_code_total = (slice_min_code < min_code_sum) ? slice_min_code : min_code_sum;
      max_code_total = (slice_max_code > max_code_sum) ? slice_max_code : max_code_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      fits_sum <= fits_total;
      min_code_sum <= min_code_total;
      max_code_sum <= max_code_total;
    end
  end

  // TILE RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
      tile_fits <= 1'b0;
    end else begin
      tile_done <= valid_2 && last_2;
      if (valid_2 && last_2) begin
        tile_fits <= fits_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2 && last_2) begin
      tile_min_code <= min_code_total;
      tile_max_code <= max_code_total;
    end
  end

endmodule
