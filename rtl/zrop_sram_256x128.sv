// Single-port 256 x 128 SRAM behind the project's memory wrapper.
module zrop_sram_256x128 (
  input  logic         clk,
  input  logic         ce,      // access enable
  input  logic         we,      // write when ce, read otherwise
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata    // valid the cycle after a read, held until the next read
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
