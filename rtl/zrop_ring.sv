// Register ring node with its write FIFO into the core clock and its shadow of the core's registers.
module zrop_ring (
  // RING SIDE
  input  logic         clk_ring,
  input  logic         ring_rst,
  input  logic         ring_core_rst,   // core reset as clk_ring sees it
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

  // CORE SIDE
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_ring_rst,   // ring reset as clk sees it
  output logic         fifo_valid,
  output logic [7:0]   fifo_addr,
  output logic [31:0]  fifo_data,
  input  logic         fifo_pop,
  input  logic [511:0] status_image,
  input  logic         core_idle_now
);

  localparam logic [3:0] HOP_REFUSED = 4'd14;
  localparam logic [3:0] HOP_CONSUMED = 4'd15;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CLEAR_DEPTH = 8'h01;
  localparam logic [7:0] ADDR_BASE_LO = 8'h02;
  localparam logic [7:0] ADDR_BASE_HI = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_QUADS_IN = 8'h08;
  localparam logic [7:0] ADDR_WRITES_DONE = 8'h0F;

  // After either reset the core side keeps the FIFO empty for this many cycles. The ring clock's
  // copy of a reset clears the write pointer up to four ring cycles after the reset falls, and the
  // core side must not read a pointer from before that.
  localparam int SETTLE_CYCLES = 16;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES) + 1;

  // Register fields that can read nonzero
  typedef struct packed {
    logic         idle;
    logic [31:0]  writes_done;
    logic [191:0] counters;      // QUADS_IN to LINE_EVICTIONS
    logic [3:0]   status;        // STATUS[4:1]
    logic [7:0]   base_high;
    logic [23:0]  base_low;      // BASE_LO[31:8]
    logic [31:0]  clear_depth;
    logic [4:0]   control;
  } snapshot_t;

  // RESETS
  logic ring_fifo_rst;
  logic core_fifo_rst;

  assign ring_fifo_rst = ring_rst || ring_core_rst;
  assign core_fifo_rst = core_rst || core_ring_rst;

  // FIFO STORAGE
  logic [39:0] storage [8];   // {addr, data}, written in clk_ring, read in clk

  // POINTERS
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_ring;

  // SNAPSHOT
  snapshot_t  snapshot_live;
  snapshot_t  snapshot_hold;   // clk, stable while it crosses
  snapshot_t  shadow;          // clk_ring
  logic       shadow_valid;    // a snapshot has arrived since the last reset
  logic       snapshot_request;
  logic       snapshot_request_core;
  logic       snapshot_ack;
  logic       snapshot_ack_ring;
  logic       snapshot_capture;
  logic       shadow_capture;

  // NODE
  logic        packet_here;
  logic        fifo_full;
  logic        push;
  logic [31:0] push_count;
  logic        write_pending;
  logic        answer;
  logic [3:0]  hop_next;
  logic [31:0] read_value;

  // SETTLING
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settled;

  // POINTER CROSSINGS
  zrop_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk (clk_ring),
    .d   (read_gray),
    .q   (read_gray_ring)
  );

  zrop_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // HANDSHAKE CROSSINGS
  zrop_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  zrop_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk_ring),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

  // PACKET DECODE
  assign packet_here = ring_in_valid && (ring_in_hop == 4'd0);
  assign fifo_full = (write_gray == {~read_gray_ring[3:2], read_gray_ring[1:0]});
  assign push = packet_here && ring_in_write && !fifo_full && !ring_fifo_rst;
  assign write_pending = (push_count != shadow.writes_done);
  assign answer = packet_here && !ring_in_write && !write_pending && shadow_valid;

  always_comb begin
    hop_next = ring_in_hop - 4'd1;
    if (ring_in_hop >= HOP_REFUSED) begin
      hop_next = ring_in_hop;
    end else if (push || answer) begin
      hop_next = HOP_CONSUMED;
    end else if (packet_here) begin
      hop_next = HOP_REFUSED;
    end
  end

  // READ ANSWER
  // A read is answered only with no write pending, so the counts match and idle is the shadow's own.
  always_comb begin
    read_value = '0;
    case (ring_in_addr)
      ADDR_CONTROL:     read_value = {27'd0, shadow.control};
      ADDR_CLEAR_DEPTH: read_value = shadow.clear_depth;
      ADDR_BASE_LO:     read_value = {shadow.base_low, 8'd0};
      ADDR_BASE_HI:     read_value = {24'd0, shadow.base_high};
      ADDR_STATUS:      read_value = {27'd0, shadow.status, shadow.idle};
      8'h08:            read_value = shadow.counters[31:0];
      8'h09:            read_value = shadow.counters[63:32];
      8'h0A:            read_value = shadow.counters[95:64];
      8'h0B:            read_value = shadow.counters[127:96];
      8'h0C:            read_value = shadow.counters[159:128];
      8'h0D:            read_value = shadow.counters[191:160];
      ADDR_WRITES_DONE: read_value = shadow.writes_done;
      default:          read_value = '0;
    endcase
  end

  // RING OUTPUT
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop <= 4'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_valid & ring_in_write;
      ring_out_hop <= ring_in_valid ? hop_next : 4'd0;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_addr <= ring_in_addr;
    ring_out_data <= answer ? read_value : ring_in_data;
  end

  // FIFO WRITE SIDE
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_ring) begin
    if (ring_fifo_rst) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      push_count <= 32'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      push_count <= push_count + 32'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (push) begin
      storage[write_binary[2:0]] <= {ring_in_addr, ring_in_data};
    end
  end

  // FIFO READ SIDE
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk) begin
    if (core_fifo_rst) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (fifo_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_fifo_rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = (settle_count == SETTLE_BITS'(SETTLE_CYCLES));
  assign fifo_valid = settled && (read_gray != write_gray_core);
  assign {fifo_addr, fifo_data} = storage[read_binary[2:0]];

  // SNAPSHOT CAPTURE
  assign snapshot_live.idle = core_idle_now;
  assign snapshot_live.writes_done = status_image[32 * ADDR_WRITES_DONE +: 32];
  assign snapshot_live.counters = status_image[32 * ADDR_QUADS_IN +: 192];
  assign snapshot_live.status = status_image[32 * ADDR_STATUS + 1 +: 4];
  assign snapshot_live.base_high = status_image[32 * ADDR_BASE_HI +: 8];
  assign snapshot_live.base_low = status_image[32 * ADDR_BASE_LO + 8 +: 24];
  assign snapshot_live.clear_depth = status_image[32 * ADDR_CLEAR_DEPTH +: 32];
  assign snapshot_live.control = status_image[32 * ADDR_CONTROL +: 5];

  assign snapshot_capture = !core_fifo_rst && (snapshot_request_core != snapshot_ack);

  always_ff @(posedge clk) begin
    if (core_fifo_rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
    end
  end

  // The hold register has no reset, because a reset would change it while the ring side may be
  // sampling it. The ring side never reads it before the first capture after a reset.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_hold <= snapshot_live;
    end
  end

  // SHADOW UPDATE
  // The request resets to 1 and the acknowledge to 0, so every reset asks for a fresh snapshot and
  // the ring side waits for one that the core side took after its own reset.
  assign shadow_capture = (snapshot_ack_ring == snapshot_request);

  always_ff @(posedge clk_ring) begin
    if (ring_fifo_rst) begin
      snapshot_request <= 1'b1;
    end else if (shadow_capture) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_fifo_rst) begin
      shadow <= '0;
    end else if (shadow_capture) begin
      shadow <= snapshot_hold;
    end
  end

  // A read is refused until the first snapshot after a reset, because a cleared shadow would
  // answer zeros for configuration that the core still holds after a ring reset.
  always_ff @(posedge clk_ring) begin
    if (ring_fifo_rst) begin
      shadow_valid <= 1'b0;
    end else if (shadow_capture) begin
      shadow_valid <= 1'b1;
    end
  end

endmodule
