// Output queue to shader dispatch, with a credit for every quad past the hazard check.
module zrop_dispatch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CREDITS
  input  logic        credit_take,
  output logic        credit_ok,

  // S7 WRITE
  input  logic        s7_valid,
  input  logic [7:0]  s7_x,
  input  logic [7:0]  s7_y,
  input  logic [3:0]  s7_coverage,
  input  logic [15:0] s7_prim,

  // SHADER DISPATCH
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [7:0]  disp_x,
  output logic [7:0]  disp_y,
  output logic [3:0]  disp_coverage,
  output logic [15:0] disp_prim,

  output logic        ev_quad_out
);

  localparam int DEPTH = 16;
  localparam int CREDITS = DEPTH + 1;   // queue entries and the output register
  localparam int WIDTH = 36;

  // disp_ready arrives late in the cycle, so every count is formed for both of its values
  // and disp_ready only picks one at the end.
  logic             output_free;
  logic             sent;

  assign output_free = ~disp_valid | disp_ready;
  assign sent = disp_valid & disp_ready;
  assign ev_quad_out = sent;

  // CREDIT COUNT
  logic [4:0] used;
  logic [4:0] used_kept;
  logic [4:0] used_sent;
  logic       give_back_empty;

  assign give_back_empty = s7_valid & (s7_coverage == 4'd0);
  assign used_kept = used + {4'd0, credit_take} - {4'd0, give_back_empty};
  assign used_sent = used_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 5'd0;
      credit_ok <= 1'b0;
    end else if (sent) begin
      used <= used_sent;
      credit_ok <= used_sent < 5'(CREDITS);
    end else begin
      used <= used_kept;
      credit_ok <= used_kept < 5'(CREDITS);
    end
  end

  // QUEUE
  logic [WIDTH-1:0] queue [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       queued;
  logic             push;
  logic             nonempty;
  logic             bypass;
  logic [WIDTH-1:0] incoming;
  logic [4:0]       queued_free;
  logic [4:0]       queued_held;
  logic [3:0]       write_free;
  logic [3:0]       write_held;

  assign incoming = {s7_prim, s7_coverage, s7_y, s7_x};
  assign push = s7_valid & (s7_coverage != 4'd0);
  assign nonempty = queued != 5'd0;
  assign bypass = output_free & ~nonempty & push;

  // With the output register free, a push goes to the queue only behind queued quads.
  assign queued_free = queued + {4'd0, push & nonempty} - {4'd0, nonempty};
  assign queued_held = queued + {4'd0, push};
  assign write_free = write_pointer + {3'd0, push & nonempty};
  assign write_held = write_pointer + {3'd0, push};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queued <= 5'd0;
    end else if (output_free) begin
      write_pointer <= write_free;
      read_pointer <= read_pointer + {3'd0, nonempty};
      queued <= queued_free;
    end else begin
      write_pointer <= write_held;
      queued <= queued_held;
    end
  end

  // The entry under the write pointer takes every quad, through its own gate; a bypassed
  // quad leaves the pointer where it is.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[i] = stored;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else if (output_free) begin
      disp_valid <= nonempty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      {disp_prim, disp_coverage, disp_y, disp_x} <= nonempty ? queue[read_pointer] : incoming;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push & ~bypass & (queued == 5'(DEPTH))));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) used <= 5'(CREDITS));

endmodule
