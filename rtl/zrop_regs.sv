// Configuration, command sequencing, event counters and status of the core.
module zrop_regs (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_ring_rst,

  // RING FIFO
  input  logic         fifo_valid,
  input  logic [7:0]   fifo_addr,
  input  logic [31:0]  fifo_data,
  output logic         fifo_pop,

  // CONFIGURATION
  output logic [2:0]   cfg_func,
  output logic         cfg_write,
  output logic         cfg_hiz_enable,
  output logic [31:0]  cfg_clear_depth,
  output logic [39:8]  cfg_base,

  // DRAIN AND COMMANDS
  output logic         drain_req,
  input  logic         core_drained,
  output logic         cmd_start,
  output logic [1:0]   cmd_code,
  input  logic         cmd_busy,
  input  logic         sweep_busy,

  // EVENTS
  input  logic         ev_quad_in,
  input  logic         ev_rejected,
  input  logic         ev_trivial,
  input  logic         ev_quad_out,
  input  logic         ev_miss,
  input  logic         ev_eviction,
  input  logic         axi_rd_error,
  input  logic         axi_wr_error,

  // STATUS
  output logic [511:0] status_image,
  output logic         core_idle_now
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CLEAR_DEPTH = 8'h01;
  localparam logic [7:0] ADDR_BASE_LO = 8'h02;
  localparam logic [7:0] ADDR_BASE_HI = 8'h03;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_ERROR_CLEAR = 8'h06;
  localparam logic [7:0] ADDR_QUADS_IN = 8'h08;
  localparam logic [7:0] ADDR_WRITES_DONE = 8'h0F;

  localparam logic [4:0] CONTROL_RESET = 5'h19;          // LESS, depth write, HiZ on
  localparam logic [31:0] CLEAR_DEPTH_RESET = 32'h3F80_0000;

  // CONFIGURATION REGISTERS
  logic [4:0]  control;
  logic [31:0] clear_depth;
  logic [23:0] base_low;      // base address bits 31:8
  logic [7:0]  base_high;     // base address bits 39:32

  // SEQUENCER
  logic        entry_start;
  logic        entry_is_command;
  logic        entry_apply;
  logic        command_launch;
  logic        command_running;
  logic        command_done;
  logic        command_counted;
  logic        sequencer_busy;

  // STATUS AND COUNTERS
  logic        read_error_seen;
  logic        write_error_seen;
  logic        error_clear;
  logic [5:0]  events;
  logic [31:0] event_count [6];   // QUADS_IN to LINE_EVICTIONS
  logic [31:0] writes_done;

  // ENTRY START
  // Every entry waits until the unit is drained and no command or sweep runs.
  assign sequencer_busy = cmd_start || command_running;
  assign entry_start = fifo_valid && core_drained && !cmd_busy && !sweep_busy && !sequencer_busy;
  assign entry_is_command = (fifo_addr == ADDR_COMMAND) && (fifo_data[1:0] != 2'd0);
  assign entry_apply = entry_start && !entry_is_command;
  assign command_launch = entry_start && entry_is_command;
  assign fifo_pop = entry_start;
  assign drain_req = fifo_valid || sequencer_busy;

  // CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      control <= CONTROL_RESET;
      clear_depth <= CLEAR_DEPTH_RESET;
      base_low <= 24'd0;
      base_high <= 8'd0;
    end else if (entry_apply) begin
      case (fifo_addr)
        ADDR_CONTROL:     control <= fifo_data[4:0];
        ADDR_CLEAR_DEPTH: clear_depth <= fifo_data;
        ADDR_BASE_LO:     base_low <= fifo_data[31:8];
        ADDR_BASE_HI:     base_high <= fifo_data[7:0];
        default:          ;
      endcase
    end
  end

  assign cfg_func = control[2:0];
  assign cfg_write = control[3];
  assign cfg_hiz_enable = control[4];
  assign cfg_clear_depth = clear_depth;
  assign cfg_base = {base_high, base_low};

  // COMMANDS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_start <= 1'b0;
    end else begin
      cmd_start <= command_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_code <= 2'd0;
    end else if (command_launch) begin
      cmd_code <= fifo_data[1:0];
    end
  end

  // cmd_busy rises only in the cycle after cmd_start, so completion is looked for from then on.
  assign command_done = command_running && !cmd_busy && !sweep_busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      command_running <= 1'b0;
    end else if (cmd_start) begin
      command_running <= 1'b1;
    end else if (command_done) begin
      command_running <= 1'b0;
    end
  end

  // A ring reset forgets a command popped before it, so its completion is not counted.
  always_ff @(posedge clk) begin
    if (core_rst || core_ring_rst) begin
      command_counted <= 1'b0;
    end else if (command_launch) begin
      command_counted <= 1'b1;
    end else if (command_done) begin
      command_counted <= 1'b0;
    end
  end

  // COMPLETED ENTRIES
  always_ff @(posedge clk) begin
    if (core_rst || core_ring_rst) begin
      writes_done <= 32'd0;
    end else if (entry_apply || (command_done && command_counted)) begin
      writes_done <= writes_done + 32'd1;
    end
  end

  // STICKY AXI ERRORS
  // An error in the cycle of its clear stays set.
  assign error_clear = entry_apply && (fifo_addr == ADDR_ERROR_CLEAR);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_error_seen <= 1'b0;
    end else if (axi_rd_error) begin
      read_error_seen <= 1'b1;
    end else if (error_clear && fifo_data[3]) begin
      read_error_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_error_seen <= 1'b0;
    end else if (axi_wr_error) begin
      write_error_seen <= 1'b1;
    end else if (error_clear && fifo_data[4]) begin
      write_error_seen <= 1'b0;
    end
  end

  // EVENT COUNTERS
  assign events = {ev_eviction, ev_miss, ev_quad_out, ev_trivial, ev_rejected, ev_quad_in};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (core_rst) begin
        event_count[i] <= 32'd0;
      end else if (events[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // STATUS
  assign core_idle_now = core_drained && !cmd_busy && !sweep_busy && !sequencer_busy && !fifo_valid;

  always_comb begin
    status_image = '0;
    status_image[32 * ADDR_CONTROL +: 32] = {27'd0, control};
    status_image[32 * ADDR_CLEAR_DEPTH +: 32] = clear_depth;
    status_image[32 * ADDR_BASE_LO +: 32] = {base_low, 8'd0};
    status_image[32 * ADDR_BASE_HI +: 32] = {24'd0, base_high};
    status_image[32 * ADDR_STATUS +: 32] = {27'd0, write_error_seen, read_error_seen, sweep_busy, sequencer_busy, core_idle_now};
    for (int i = 0; i < 6; i++) begin
      status_image[32 * (int'(ADDR_QUADS_IN) + i) +: 32] = event_count[i];
    end
    status_image[32 * ADDR_WRITES_DONE +: 32] = writes_done;
  end

endmodule
