// Reset synchronizer from a raw active-low reset to an active-high synchronous reset.
module zrop_reset_sync (
  input  logic clk,
  input  logic rst_in_n,   // raw port
  input  logic test_mode,
  output logic rst_out
);

  // The flops have no asynchronous reset, so the raw reset acts only once sampled. rst_out rises
  // three or four edges after rst_in_n falls and falls on the third edge after it rises. A reset must
  // therefore stay low for four edges of the slowest clock that it is synchronized into, one edge that
  // may miss it and three to carry it through, so that the ring clock's copy clears its side of the
  // register crossing before the core clock's copy ends.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // SCAN BYPASS
  assign rst_out = test_mode ? ~rst_in_n : ~stage[2];

endmodule
