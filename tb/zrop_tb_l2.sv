// GPU L2 as seen by the AXI4 port: memory image of two depth surfaces, random latency and ready, error injection.
module zrop_tb_l2
  import zrop_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:7]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:7]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  // KNOBS (set by the bench)
  int ar_ready_pct;
  int r_latency_min;
  int r_latency_max;
  int r_gap_pct;
  int r_error_pct;
  int aw_ready_pct;
  int w_ready_pct;
  int b_latency_min;
  int b_latency_max;
  int b_error_pct;
  bit r_hold;                                 // keep every read response back
  bit b_hold;                                 // keep every write response back
  int w_stop_beat;                            // refuse beat N of a burst (-1: never)

  // MEMORY IMAGE
  logic [255:0] mem [2 * SURFACE_BEATS];
  logic [39:0]  surface_base [2];
  int           active_surface;
  bit           half1_expected [2][TILES];

  // EVENT COUNTS (since the last core reset)
  int fills;                                  // first-half reads
  int second_reads;
  int writebacks;                             // first-half writes
  int read_errors;
  int write_errors;
  int reads_of_tile [TILES];
  int writes_of_tile [TILES];                 // write addresses taken
  longint last_read_beat;                     // cycle of the last read beat taken
  int errors;
  int reads_total;
  int writes_total;

  typedef struct {
    logic [39:7]   addr;
    int            surface;
    int            tile;
    int            half;
    longint        due;
    int            error_beat;                // -1: none, 4: every beat
    logic [1023:0] data;
  } read_t;

  typedef struct {
    logic [39:7] addr;
    int          surface;
    int          tile;
    int          half;
  } write_t;

  typedef struct {
    longint due;
    bit     error;
    int     surface;
    int     tile;
  } response_t;

  commit_t     commits [$];                   // landed bursts, taken by the scoreboard

  read_t       reads [$];
  write_t      write_addrs [$];
  logic [255:0] write_beats [$];
  response_t   responses [$];
  write_t      writes_open [$];               // address accepted, response not yet taken
  int          r_beat;
  int          w_beat;
  bit          r_taken;
  bit          b_taken;
  longint      cycle;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns [L2] %s", $realtime, text);
  endfunction

  // Surface and beat index of a 128-byte half address
  function automatic bit locate(logic [39:7] addr, output int surface, output int tile, output int half);
    logic [39:0] byte_addr;
    byte_addr = {addr, 7'd0};
    for (int s = 0; s < 2; s++) begin
      if (byte_addr >= surface_base[s] && byte_addr < surface_base[s] + 40'h10_0000) begin
        surface = s;
        tile = int'((byte_addr - surface_base[s]) >> 8);
        half = int'(addr[7]);
        return 1'b1;
      end
    end
    surface = 0;
    tile = 0;
    half = 0;
    return 1'b0;
  endfunction

  function automatic int beat_index(int surface, int tile, int half, int beat);
    return surface * SURFACE_BEATS + tile * 8 + half * 4 + beat;
  endfunction

  function automatic void get_tile(int surface, int tile, output tile_beats_t beats);
    for (int b = 0; b < 8; b++) begin
      beats[b] = mem[beat_index(surface, tile, 0, b)];
    end
  endfunction

  function automatic void put_tile(int surface, int tile, tile_beats_t beats);
    for (int b = 0; b < 8; b++) begin
      mem[beat_index(surface, tile, 0, b)] = beats[b];
    end
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  function automatic int outstanding_writes();
    return writes_open.size();
  endfunction

  function automatic bit busy();
    return reads.size() != 0 || writes_open.size() != 0 || write_beats.size() != 0;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic void clear_counts();
    fills = 0;
    second_reads = 0;
    writebacks = 0;
    read_errors = 0;
    write_errors = 0;
    for (int t = 0; t < TILES; t++) begin
      reads_of_tile[t] = 0;
      writes_of_tile[t] = 0;
    end
  endfunction

  // Format of a first or second half as written
  function automatic void check_written(int surface, int tile, int half);
    tile_beats_t  beats;
    tile_depths_t pixels;
    get_tile(surface, tile, beats);
    if (half == 0) begin
      if (beats[0][31]) begin
        for (int b = 0; b < 4; b++) begin
          for (int g = 0; g < 2; g++) begin
            logic [127:0] word;
            bit           zero_delta;
            word = beats[b][128 * g +: 128];
            zero_delta = 1'b0;
            if (!word[31]) begin
              fail($sformatf("tile %0d compressed group %0d has no base marker", tile, 2 * b + g));
            end
            for (int j = 0; j < 8; j++) begin
              if (word[32 + 12 * j +: 12] == 12'd0) begin
                zero_delta = 1'b1;
              end
              if (decode_group_pixel(word, j) > DEPTH_ONE) begin
                fail($sformatf("tile %0d group %0d pixel %0d decodes above 1.0", tile, 2 * b + g, j));
              end
            end
            if (!zero_delta) begin
              fail($sformatf("tile %0d group %0d base is not the group minimum", tile, 2 * b + g));
            end
          end
        end
        half1_expected[surface][tile] = 1'b0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          for (int j = 0; j < 8; j++) begin
            if (beats[b][32 * j +: 32] > DEPTH_ONE) begin
              fail($sformatf("tile %0d raw beat %0d pixel %0d out of range (%h)", tile, b, j, beats[b][32 * j +: 32]));
            end
          end
        end
        half1_expected[surface][tile] = 1'b1;
      end
    end else begin
      if (!half1_expected[surface][tile]) begin
        fail($sformatf("second half of tile %0d written without a raw first half", tile));
      end
      half1_expected[surface][tile] = 1'b0;
      for (int b = 4; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          if (beats[b][32 * j +: 32] > DEPTH_ONE) begin
            fail($sformatf("tile %0d raw beat %0d pixel %0d out of range (%h)", tile, b, j, beats[b][32 * j +: 32]));
          end
        end
      end
      decode_tile(beats, pixels);
      if (tile_fits(pixels)) begin
        fail($sformatf("tile %0d written raw although every group fits", tile));
      end
    end
  endfunction

  initial begin
    ar_ready_pct = 100;
    r_latency_min = 4;
    r_latency_max = 12;
    r_gap_pct = 0;
    r_error_pct = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_latency_min = 2;
    b_latency_max = 8;
    b_error_pct = 0;
    r_hold = 1'b0;
    b_hold = 1'b0;
    w_stop_beat = -1;
    active_surface = 0;
    errors = 0;
    reads_total = 0;
    writes_total = 0;
    r_beat = 0;
    w_beat = 0;
    r_taken = 1'b0;
    b_taken = 1'b0;
    cycle = 0;
    surface_base[0] = 40'h00_0000_0000;
    surface_base[1] = 40'hA5_F00F_FF00;
    last_read_beat = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < 2; s++) begin
        half1_expected[s][t] = 1'b0;
      end
    end
    clear_counts();
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = '0;
  end

  // HANDSHAKES
  always @(posedge clk) begin
    cycle++;
    r_taken = 1'b0;
    b_taken = 1'b0;
    if (!rst_n) begin
      // One ARESETn for both ends: everything outstanding is dropped.
      reads.delete();
      write_addrs.delete();
      write_beats.delete();
      responses.delete();
      writes_open.delete();
      r_beat = 0;
      w_beat = 0;
      clear_counts();
    end else begin
      // Read address
      if (axi_arvalid && axi_arready) begin
        read_t request;
        int    surface;
        int    tile;
        int    half;
        reads_total++;
        if (!locate(axi_araddr, surface, tile, half)) begin
          fail($sformatf("read outside both surfaces at %h", {axi_araddr, 7'd0}));
        end else begin
          if (surface != active_surface) begin
            fail($sformatf("read of tile %0d on the surface that BASE no longer names", tile));
          end
          if (reads.size() >= 8) begin
            fail("ninth read burst outstanding");
          end
          foreach (writes_open[i]) begin
            if (writes_open[i].surface == surface && writes_open[i].tile == tile) begin
              fail($sformatf("fill of tile %0d while its write-back is outstanding", tile));
            end
          end
          foreach (reads[i]) begin
            if (reads[i].surface == surface && reads[i].tile == tile && reads[i].half == half) begin
              fail($sformatf("second outstanding read of tile %0d half %0d", tile, half));
            end
          end
          if (half == 1) begin
            second_reads++;
            if (mem[beat_index(surface, tile, 0, 0)][31]) begin
              fail($sformatf("second half of compressed tile %0d read", tile));
            end
          end else begin
            fills++;
            reads_of_tile[tile]++;
          end
          request.addr = axi_araddr;
          request.surface = surface;
          request.tile = tile;
          request.half = half;
          request.due = cycle + longint'(pick(r_latency_min, r_latency_max));
          request.error_beat = -1;
          if (chance(r_error_pct)) begin
            request.error_beat = pick(0, 4);
          end
          for (int b = 0; b < 4; b++) begin
            request.data[256 * b +: 256] = mem[beat_index(surface, tile, half, b)];
          end
          reads.push_back(request);
        end
      end

      // Read data
      if (axi_rvalid && axi_rready) begin
        r_taken = 1'b1;
        last_read_beat = cycle;
        if (axi_rresp != 2'b00) begin
          read_errors++;
        end
        r_beat++;
        if (r_beat == 4) begin
          r_beat = 0;
          void'(reads.pop_front());
        end
      end

      // Write address
      if (axi_awvalid && axi_awready) begin
        write_t request;
        int     surface;
        int     tile;
        int     half;
        writes_total++;
        if (!locate(axi_awaddr, surface, tile, half)) begin
          fail($sformatf("write outside both surfaces at %h", {axi_awaddr, 7'd0}));
        end else begin
          if (surface != active_surface) begin
            fail($sformatf("write-back of tile %0d to the surface that BASE no longer names", tile));
          end
          if (writes_open.size() >= 8) begin
            fail("ninth write burst outstanding");
          end
          request.addr = axi_awaddr;
          request.surface = surface;
          request.tile = tile;
          request.half = half;
          if (half == 0) begin
            writes_of_tile[tile]++;
          end
          foreach (writes_open[i]) begin
            if (writes_open[i].surface == surface && writes_open[i].tile == tile && writes_open[i].half == half) begin
              fail($sformatf("second outstanding write of tile %0d half %0d", tile, half));
            end
          end
          write_addrs.push_back(request);
          writes_open.push_back(request);
        end
      end

      // Write data
      if (axi_wvalid && axi_wready) begin
        if (axi_wlast != (w_beat == 3)) begin
          fail($sformatf("wlast %0d on beat %0d of a burst", axi_wlast, w_beat));
        end
        write_beats.push_back(axi_wdata);
        w_beat = (w_beat + 1) % 4;
      end

      // A burst lands once its address and four beats are in
      while (write_addrs.size() != 0 && write_beats.size() >= 4) begin
        write_t    request;
        response_t response;
        commit_t   landed;
        request = write_addrs.pop_front();
        for (int b = 0; b < 4; b++) begin
          mem[beat_index(request.surface, request.tile, request.half, b)] = write_beats.pop_front();
        end
        check_written(request.surface, request.tile, request.half);
        if (request.half == 0) begin
          writebacks++;
        end
        landed.surface = request.surface;
        landed.tile = request.tile;
        landed.half = request.half;
        commits.push_back(landed);
        response.due = cycle + longint'(pick(b_latency_min, b_latency_max));
        response.error = chance(b_error_pct);
        response.surface = request.surface;
        response.tile = request.tile;
        responses.push_back(response);
      end

      // Write response
      if (axi_bvalid && axi_bready) begin
        b_taken = 1'b1;
        if (axi_bresp != 2'b00) begin
          write_errors++;
        end
        void'(responses.pop_front());
        if (writes_open.size() != 0) begin
          void'(writes_open.pop_front());
        end
      end
    end
  end

  // OUTPUTS, driven away from the active edge
  always @(negedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_arready <= chance(ar_ready_pct);
      axi_awready <= chance(aw_ready_pct);
      axi_wready <= chance(w_ready_pct) && !(w_stop_beat >= 0 && w_beat == w_stop_beat);

      // A valid response stays up until it is taken.
      if (axi_rvalid && !r_taken) begin
        axi_rvalid <= 1'b1;
      end else if (reads.size() != 0 && !r_hold && reads[0].due <= cycle && !chance(r_gap_pct)) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= reads[0].data[256 * r_beat +: 256];
        axi_rlast <= r_beat == 3;
        axi_rresp <= (reads[0].error_beat == 4 || reads[0].error_beat == r_beat) ? 2'b10 : 2'b00;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata <= {8{$urandom}};
        axi_rlast <= 1'($urandom);
        axi_rresp <= 2'($urandom);
      end

      if (axi_bvalid && !b_taken) begin
        axi_bvalid <= 1'b1;
      end else if (responses.size() != 0 && !b_hold && responses[0].due <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= responses[0].error ? 2'b10 : 2'b00;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'($urandom);
      end
    end
  end

endmodule
