// Single-port 64 x 256 SRAM behind the project's memory wrapper.
module zrop_sram_64x256 (
  input  logic         clk,
  input  logic         ce,      // access enable
  input  logic         we,      // write when ce, read otherwise
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata    // valid the cycle after a read, held until the next read
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
