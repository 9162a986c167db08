// Four-state run of zrop from an unknown state through both resets, watching the control outputs.
`timescale 1ns/1ps

module reset_xcheck_tb;

  // TIMING
  // Both resets are held for the specification's minimum, 40 ns at the functional clocks. The ring
  // clock's phase puts exactly four of its rising edges inside that window.
  localparam realtime CLK_HALF = 0.5;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RING_PHASE = 3.3;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #RING_PHASE;
    forever begin
      clk_ring = 1'b1;
      #RING_HALF;
      clk_ring = 1'b0;
      #RING_HALF;
    end
  end

  // CONTROL OUTPUTS
  logic         rast_ready;
  logic         disp_valid;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_wlast;
  logic         axi_bready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_hop;
  logic [15:0]  scan_out;

  // Valids low, readies high, test off. Data inputs stay unknown, because nothing may depend on
  // them while their valid is low.
  zrop u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rast_valid     (1'b0),
    .rast_ready     (rast_ready),
    .rast_x         ('x),
    .rast_y         ('x),
    .rast_depth     ('x),
    .rast_coverage  ('x),
    .rast_prim      ('x),
    .disp_valid     (disp_valid),
    .disp_ready     (1'b1),
    .disp_x         (),
    .disp_y         (),
    .disp_coverage  (),
    .disp_prim      (),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      ('x),
    .axi_rresp      ('x),
    .axi_rlast      ('x),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      ('x),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (1'b0),
    .ring_in_write  ('x),
    .ring_in_hop    ('x),
    .ring_in_addr   ('x),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // CHECKED SIGNALS
  localparam int CONTROLS = 12;
  localparam int WIDTH [CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 16};

  function automatic logic [15:0] control_value(int index);
    case (index)
      0:       return 16'(rast_ready);
      1:       return 16'(disp_valid);
      2:       return 16'(axi_arvalid);
      3:       return 16'(axi_rready);
      4:       return 16'(axi_awvalid);
      5:       return 16'(axi_wvalid);
      6:       return 16'(axi_wlast);
      7:       return 16'(axi_bready);
      8:       return 16'(ring_out_valid);
      9:       return 16'(ring_out_write);
      10:      return 16'(ring_out_hop);
      default: return scan_out;
    endcase
  endfunction

  function automatic string control_name(int index);
    case (index)
      0:       return "rast_ready";
      1:       return "disp_valid";
      2:       return "axi_arvalid";
      3:       return "axi_rready";
      4:       return "axi_awvalid";
      5:       return "axi_wvalid";
      6:       return "axi_wlast";
      7:       return "axi_bready";
      8:       return "ring_out_valid";
      9:       return "ring_out_write";
      10:      return "ring_out_hop";
      default: return "scan_out";
    endcase
  endfunction

  function automatic string control_bits(int index);
    logic [15:0] value;
    string text;
    value = control_value(index);
    text = "";
    for (int bit_index = WIDTH[index] - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  // RESET AND CHECK
  // Outputs are sampled on the falling edge of clk, which no rising edge of either clock meets.
  int unknown_cycles [CONTROLS];
  int failures = 0;
  int ready_cycle = -1;

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset released at %0t ps", $realtime);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_value(index))) begin
          if (unknown_cycles[index] == 0) begin
            $error("UNKNOWN %s = %s at cycle %0d after release (%0t ps)", control_name(index), control_bits(index), cycle, $realtime);
          end
          unknown_cycles[index]++;
        end
      end
      if (ready_cycle < 0 && rast_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles", control_name(index), unknown_cycles[index], CHECK_CYCLES);
        failures++;
      end
    end
    $display("rast_ready first high %0d cycles after release", ready_cycle);
    $display("checked %0d control outputs for %0d cycles: %0d unknown", CONTROLS, CHECK_CYCLES, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
