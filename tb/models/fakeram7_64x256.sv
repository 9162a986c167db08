// Ports of every fakeram7_64x256 instance, for a bench that checks when the macros are enabled
package fakeram7_64x256_ports;

  typedef struct {
    int         unit;                 // the instance's place in names
    logic       enable;
    logic       write;
    logic [5:0] addr;
  } access_t;

  bit      watched;                   // set by the bench that takes the accesses
  string   names [$];
  access_t accesses [$];              // every edge with the enable not low

endpackage

// Simulation model of the 64 x 256 single-port SRAM macro, with ordinary (not OR-ing) writes.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  int           unit;

  // The output keeps its value on a write and while the macro is idle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // PORT RECORD
  initial begin
    unit = fakeram7_64x256_ports::names.size();
    fakeram7_64x256_ports::names.push_back($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (fakeram7_64x256_ports::watched && ce_in !== 1'b0) begin
      fakeram7_64x256_ports::accesses.push_back('{unit, ce_in, we_in, addr_in});
    end
  end

endmodule
