// Base-plus-delta decompressor from fill beats to pixels for the banks.
module zrop_decompress #(
  parameter int COMPRESS_PIXELS = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  // FILL BEATS
  input  logic                          beat_valid,
  output logic                          beat_ready,
  input  logic [255:0]                  beat_data,
  input  logic                          compressed,

  // PIXELS
  output logic                          out_valid,
  output logic [COMPRESS_PIXELS*32-1:0] out_pixels,
  output logic [4:0]                    out_count
);

  localparam int GROUPS = COMPRESS_PIXELS / 8;

  // BEAT REGISTER
  logic         held_valid;
  logic         held_compressed;
  logic         held_second;      // second group of a compressed beat, 8 pixels a cycle only
  logic [255:0] held_beat;
  logic         held_last_part;
  logic         take;

  assign held_last_part = COMPRESS_PIXELS == 16 || !held_compressed || held_second;
  assign beat_ready = !held_valid || held_last_part;
  assign take = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_second <= 1'b0;
    end else if (take) begin
      held_valid <= 1'b1;
      held_second <= 1'b0;
    end else if (held_valid && held_last_part) begin
      held_valid <= 1'b0;
      held_second <= 1'b0;
    end else if (held_valid) begin
      held_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_compressed <= 1'b0;
    end else if (take) begin
      held_compressed <= compressed;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_beat <= beat_data;
    end
  end

  // GROUP EXPANSION
  logic [127:0]                  group_word [GROUPS];
  logic [COMPRESS_PIXELS*32-1:0] expanded;
  logic [COMPRESS_PIXELS*32-1:0] next_pixels;

  always_comb begin
    if (COMPRESS_PIXELS == 16) begin
      group_word[0] = held_beat[127:0];
      group_word[GROUPS-1] = held_beat[255:128];
    end else begin
      group_word[0] = held_second ? held_beat[255:128] : held_beat[127:0];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 8; j++) begin
        expanded[256*g + 32*j +: 32] = {1'b0, group_word[g][30:0] + {19'd0, group_word[g][32+12*j +: 12]}};
      end
    end
  end

  // A raw beat fills the low 8 pixels, and the upper ones are not counted.
  always_comb begin
    next_pixels = expanded;
    if (!held_compressed) begin
      next_pixels[255:0] = held_beat;
    end
  end

  // PIXEL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_count <= (COMPRESS_PIXELS == 16 && held_compressed) ? 5'd16 : 5'd8;
    out_pixels <= next_pixels;
  end

endmodule
