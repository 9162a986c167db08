// Scan shift of the stitched zrop netlist against an expected stream for each of its 16 chains.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 5.0;   // 100 MHz shift on both clocks
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORTS_PER_CHAIN = 4;

  // Both clocks come from one generator, so the ring chain shifts on the same edges as the others.
  logic shift_clock = 1'b0;

  always #HALF_PERIOD shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unknown: in shift nothing may reach a chain from them.
  zrop u_dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .rast_valid     ('x),
    .rast_ready     (),
    .rast_x         ('x),
    .rast_y         ('x),
    .rast_depth     ('x),
    .rast_coverage  ('x),
    .rast_prim      ('x),
    .disp_valid     (),
    .disp_ready     ('x),
    .disp_x         (),
    .disp_y         (),
    .disp_coverage  (),
    .disp_prim      (),
    .axi_arvalid    (),
    .axi_arready    ('x),
    .axi_araddr     (),
    .axi_rvalid     ('x),
    .axi_rready     (),
    .axi_rdata      ('x),
    .axi_rresp      ('x),
    .axi_rlast      ('x),
    .axi_awvalid    (),
    .axi_awready    ('x),
    .axi_awaddr     (),
    .axi_wvalid     (),
    .axi_wready     ('x),
    .axi_wdata      (),
    .axi_wlast      (),
    .axi_bvalid     ('x),
    .axi_bready     (),
    .axi_bresp      ('x),
    .clk_ring       (shift_clock),
    .rst_ring_n     (1'b1),
    .ring_in_valid  ('x),
    .ring_in_write  ('x),
    .ring_in_hop    ('x),
    .ring_in_addr   ('x),
    .ring_in_data   ('x),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STREAMS
  // Line k of the stimulus is driven before rising edge k. Line k of the expected stream is what
  // scan_out must show after that edge, x where the chain still holds its unknown start state.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  string stimulus_file;
  string expected_file;
  int cycles;
  int wrong [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  initial begin
    if (!$value$plusargs("scan_stimulus=%s", stimulus_file)
        || !$value$plusargs("scan_expected=%s", expected_file)
        || !$value$plusargs("scan_cycles=%d", cycles)) begin
      $fatal(1, "plusargs scan_stimulus, scan_expected and scan_cycles are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_cycles %0d out of range", cycles);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);

    // SHIFT AND COMPARE
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        logic got;
        want = expected[cycle][chain];
        got = scan_out[chain];
        if (want !== 1'bx) begin
          checked[chain]++;
        end
        if (got !== want) begin
          if (wrong[chain] < REPORTS_PER_CHAIN) begin
            $error("%s chain %0d cycle %0d: scan_out %b, expected %b",
                   want === 1'bx ? "EARLY" : $isunknown(got) ? "UNKNOWN" : "MISMATCH", chain, cycle, got, want);
          end
          wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d wrong, %0d bits checked", chain, wrong[chain], checked[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    $display("shifted %0d cycles", cycles);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
