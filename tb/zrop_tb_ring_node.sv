// Register ring node standing for another unit on the ring.
module zrop_tb_ring_node (
  input  logic        clk_ring,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [3:0]  in_hop,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic [3:0]  out_hop,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data
);

  int          refuse_pct;                    // set by the bench
  logic [31:0] regs [256];
  int          taken;

  logic        next_valid;
  logic        next_write;
  logic [3:0]  next_hop;
  logic [7:0]  next_addr;
  logic [31:0] next_data;

  initial begin
    refuse_pct = 0;
    taken = 0;
    for (int i = 0; i < 256; i++) begin
      regs[i] = 32'h5A00_0000 | i;
    end
    out_valid = 1'b0;
    out_write = 1'b0;
    out_hop = '0;
    out_addr = '0;
    out_data = '0;
    next_valid = 1'b0;
    next_write = 1'b0;
    next_hop = '0;
    next_addr = '0;
    next_data = '0;
  end

  // Registered like every node: the packet taken at one edge leaves half a cycle later.
  always @(posedge clk_ring) begin
    next_valid = in_valid;
    next_write = in_write;
    next_addr = in_addr;
    next_data = in_data;
    next_hop = in_hop;
    if (in_valid) begin
      if (in_hop == 4'd14 || in_hop == 4'd15) begin
        next_hop = in_hop;
      end else if (in_hop != 4'd0) begin
        next_hop = in_hop - 4'd1;
      end else if (int'($urandom_range(99, 0)) < refuse_pct) begin
        next_hop = 4'd14;
      end else begin
        next_hop = 4'd15;
        taken++;
        if (in_write) begin
          regs[in_addr] = in_data;
        end else begin
          next_data = regs[in_addr];
        end
      end
    end else begin
      next_write = 1'($urandom);
      next_hop = 4'($urandom);
      next_addr = 8'($urandom);
      next_data = $urandom;
    end
  end

  always @(negedge clk_ring) begin
    out_valid <= next_valid;
    out_write <= next_write;
    out_hop <= next_hop;
    out_addr <= next_addr;
    out_data <= next_data;
  end

endmodule
