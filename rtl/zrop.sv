// Hierarchical-Z depth test unit of one shader cluster.
module zrop #(
  parameter int COMPRESS_PIXELS = 16
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // RASTERIZER
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [7:0]   rast_x,
  input  logic [7:0]   rast_y,
  input  logic [127:0] rast_depth,
  input  logic [3:0]   rast_coverage,
  input  logic [15:0]  rast_prim,

  // SHADER DISPATCH
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [7:0]   disp_x,
  output logic [7:0]   disp_y,
  output logic [3:0]   disp_coverage,
  output logic [15:0]  disp_prim,

  // AXI4 MASTER TO L2
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:7]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:7]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // REGISTER RING
  input  logic         clk_ring,
  input  logic         rst_ring_n,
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

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
