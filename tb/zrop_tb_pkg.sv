// Formats, depth rules and tile encoding shared by the testbench models.
package zrop_tb_pkg;

  // REGISTERS
  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_CLEAR_DEPTH    = 8'h01;
  localparam logic [7:0] REG_BASE_LO        = 8'h02;
  localparam logic [7:0] REG_BASE_HI        = 8'h03;
  localparam logic [7:0] REG_COMMAND        = 8'h04;
  localparam logic [7:0] REG_STATUS         = 8'h05;
  localparam logic [7:0] REG_ERROR_CLEAR    = 8'h06;
  localparam logic [7:0] REG_QUADS_IN       = 8'h08;
  localparam logic [7:0] REG_QUADS_REJECTED = 8'h09;
  localparam logic [7:0] REG_QUADS_TRIVIAL  = 8'h0A;
  localparam logic [7:0] REG_QUADS_OUT      = 8'h0B;
  localparam logic [7:0] REG_LINE_MISSES    = 8'h0C;
  localparam logic [7:0] REG_LINE_EVICTIONS = 8'h0D;
  localparam logic [7:0] REG_WRITES_DONE    = 8'h0F;

  localparam logic [1:0] CMD_CLEAR      = 2'd1;
  localparam logic [1:0] CMD_FLUSH      = 2'd2;
  localparam logic [1:0] CMD_INVALIDATE = 2'd3;

  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0019;
  localparam logic [31:0] CLEAR_DEPTH_RESET = 32'h3F80_0000;

  // DEPTH FUNCTIONS
  localparam logic [2:0] FUNC_NEVER    = 3'd0;
  localparam logic [2:0] FUNC_LESS     = 3'd1;
  localparam logic [2:0] FUNC_EQUAL    = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL   = 3'd3;
  localparam logic [2:0] FUNC_GREATER  = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL   = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS   = 3'd7;

  // Common depth patterns
  localparam logic [31:0] DEPTH_ONE     = 32'h3F80_0000;
  localparam logic [31:0] DEPTH_HALF    = 32'h3F00_0000;

  localparam int TILES        = 4096;
  localparam int TILE_PIXELS  = 64;
  localparam int SURFACE_BEATS = TILES * 8;

  typedef struct {
    logic [7:0]   x;
    logic [7:0]   y;
    logic [127:0] depth;
    logic [3:0]   coverage;
    logic [15:0]  prim;
  } quad_t;

  // A write burst that landed in L2
  typedef struct {
    int surface;
    int tile;
    int half;
  } commit_t;

  typedef logic [31:0] tile_depths_t [TILE_PIXELS];
  typedef logic [255:0] tile_beats_t [8];

  function automatic logic [31:0] clamp_depth(logic [31:0] d);
    if (d[31]) begin
      return 32'h0;
    end
    if (d > DEPTH_ONE) begin
      return DEPTH_ONE;
    end
    return d;
  endfunction

  function automatic logic [15:0] floor_code(logic [31:0] p);
    return p[30:15];
  endfunction

  function automatic logic [15:0] ceil_code(logic [31:0] p);
    return p[30:15] + {15'd0, p[14:0] != 15'd0};
  endfunction

  function automatic bit depth_pass(logic [2:0] func, logic [31:0] new_depth, logic [31:0] stored);
    case (func)
      FUNC_NEVER:    return 1'b0;
      FUNC_LESS:     return new_depth < stored;
      FUNC_EQUAL:    return new_depth == stored;
      FUNC_LEQUAL:   return new_depth <= stored;
      FUNC_GREATER:  return new_depth > stored;
      FUNC_NOTEQUAL: return new_depth != stored;
      FUNC_GEQUAL:   return new_depth >= stored;
      default:       return 1'b1;
    endcase
  endfunction

  // TILE AND QUAD INDEX
  function automatic int tile_of(logic [7:0] x, logic [7:0] y);
    return int'(y[7:2]) * 64 + int'(x[7:2]);
  endfunction

  function automatic int quad_of(logic [7:0] x, logic [7:0] y);
    return int'(y[1:0]) * 4 + int'(x[1:0]);
  endfunction

  function automatic int set_of_tile(int tile);
    return ((tile >> 6) & 3) * 4 + (tile & 3);
  endfunction

  function automatic logic [7:0] tile_x(int tile);
    return 8'((tile % 64) * 4);
  endfunction

  function automatic logic [7:0] tile_y(int tile);
    return 8'((tile / 64) * 4);
  endfunction

  // Tile of set s and tag t, for building same-set sequences
  function automatic int tile_in_set(int set, int tag);
    int tx;
    int ty;
    tx = (tag % 16) * 4 + set % 4;
    ty = (tag / 16) * 4 + set / 4;
    return ty * 64 + tx;
  endfunction

  // TILE ENCODING
  // Pixel p of a tile is pixel p%4 of quad p/4, so group g holds pixels 8g to 8g+7.
  function automatic bit group_fits(tile_depths_t d, int g);
    logic [31:0] least;
    least = d[8 * g];
    for (int j = 1; j < 8; j++) begin
      if (d[8 * g + j] < least) begin
        least = d[8 * g + j];
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (d[8 * g + j] - least >= 32'd4096) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit tile_fits(tile_depths_t d);
    for (int g = 0; g < 8; g++) begin
      if (!group_fits(d, g)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [127:0] encode_group(tile_depths_t d, int g);
    logic [31:0]  least;
    logic [127:0] word;
    least = d[8 * g];
    for (int j = 1; j < 8; j++) begin
      if (d[8 * g + j] < least) begin
        least = d[8 * g + j];
      end
    end
    word = '0;
    word[31:0] = {1'b1, least[30:0]};
    for (int j = 0; j < 8; j++) begin
      logic [31:0] delta;
      delta = d[8 * g + j] - least;
      word[32 + 12 * j +: 12] = delta[11:0];
    end
    return word;
  endfunction

  // Canonical image: compressed (beats 0..3) when every group fits, else raw
  function automatic void encode_tile(tile_depths_t d, output bit compressed, output tile_beats_t beats);
    compressed = tile_fits(d);
    for (int b = 0; b < 8; b++) begin
      beats[b] = '0;
    end
    if (compressed) begin
      for (int b = 0; b < 4; b++) begin
        beats[b] = {encode_group(d, 2 * b + 1), encode_group(d, 2 * b)};
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          beats[b][32 * j +: 32] = d[8 * b + j];
        end
      end
    end
  endfunction

  function automatic logic [31:0] decode_group_pixel(logic [127:0] word, int j);
    return {1'b0, word[30:0]} + {20'd0, word[32 + 12 * j +: 12]};
  endfunction

  function automatic void decode_tile(tile_beats_t beats, output tile_depths_t d);
    if (beats[0][31]) begin
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 8; j++) begin
          d[16 * b + j]     = decode_group_pixel(beats[b][127:0], j);
          d[16 * b + 8 + j] = decode_group_pixel(beats[b][255:128], j);
        end
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          d[8 * b + j] = beats[b][32 * j +: 32];
        end
      end
    end
  endfunction

endpackage
