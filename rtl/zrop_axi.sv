// AXI4 master to the GPU L2, with every port on a register.
module zrop_axi (
  input  logic         clk,
  input  logic         rst,
  input  logic         accept_enable,

  // READ BURSTS
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [39:7]  rd_req_addr,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic         rd_last,
  output logic         rd_error,

  // WRITE BURSTS
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [39:7]  wr_req_addr,
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [255:0] wd_data,
  output logic         wr_done,
  output logic         wr_error,

  // STATUS
  output logic         rd_outstanding_any,
  output logic         wr_outstanding_any,

  // AXI4 MASTER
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
  input  logic [1:0]   axi_bresp
);

  localparam logic [1:0] OKAY = 2'b00;

  // OUTSTANDING BURSTS
  logic [3:0] rd_count;   // accepted, last beat not yet handed over
  logic [3:0] wr_count;   // accepted, response not yet received
  logic       rd_take;
  logic       rd_retire;
  logic       wr_take;
  logic       wr_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_count <= '0;
      wr_count <= '0;
    end else begin
      rd_count <= rd_count + {3'd0, rd_take} - {3'd0, rd_retire};
      wr_count <= wr_count + {3'd0, wr_take} - {3'd0, wr_retire};
    end
  end

  // READ ADDRESS
  logic        ar_skid_valid;
  logic [39:7] ar_skid_addr;
  logic        ar_free;

  assign rd_req_ready = !ar_skid_valid && !rd_count[3];
  assign rd_take = rd_req_valid && rd_req_ready;
  assign ar_free = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_free) begin
      axi_arvalid <= ar_skid_valid || rd_take;
      ar_skid_valid <= 1'b0;
    end else if (rd_take) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      ar_skid_addr <= rd_req_addr;
    end
    if (ar_free) begin
      axi_araddr <= ar_skid_valid ? ar_skid_addr : rd_req_addr;
    end
  end

  // READ DATA INPUT REGISTER
  logic         r_in_valid;
  logic         r_in_ready;   // axi_rready as the slave saw it
  logic [255:0] r_in_data;
  logic [1:0]   r_in_resp;
  logic         r_in_last;
  logic         r_in_error;
  logic         r_take;

  always_ff @(posedge clk) begin
    r_in_valid <= axi_rvalid;
    r_in_data <= axi_rdata;
    r_in_resp <= axi_rresp;
    r_in_last <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_in_ready <= 1'b0;
    end else begin
      r_in_ready <= axi_rready;
    end
  end

  assign r_take = r_in_valid && r_in_ready;
  assign r_in_error = r_in_resp != OKAY;

  // READ DATA BUFFER
  // Two entries behind the input register. axi_rready is raised only while the
  // buffer has room for the beat already on its way and the next one, because
  // the ready leaves and the data arrives through registers.
  logic [257:0] r_entry [2];   // {error, last, data}
  logic         r_write_slot;
  logic         r_read_slot;
  logic [1:0]   r_used;
  logic [1:0]   r_used_next;
  logic         r_empty;
  logic         r_push;
  logic         r_pop;

  assign r_empty = r_used == 2'd0;
  assign rd_valid = r_take || !r_empty;
  assign {rd_error, rd_last, rd_data} = r_empty ? {r_in_error, r_in_last, r_in_data} : r_entry[r_read_slot];
  assign rd_retire = rd_valid && rd_ready && rd_last;
  assign r_push = r_take && !(r_empty && rd_ready);
  assign r_pop = !r_empty && rd_ready;
  assign r_used_next = r_used + {1'b0, r_push} - {1'b0, r_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      r_write_slot <= 1'b0;
      r_read_slot <= 1'b0;
      r_used <= 2'd0;
      axi_rready <= 1'b0;
    end else begin
      r_write_slot <= r_write_slot ^ r_push;
      r_read_slot <= r_read_slot ^ r_pop;
      r_used <= r_used_next;
      axi_rready <= accept_enable && (r_used_next + {1'b0, axi_rready} <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_entry[r_write_slot] <= {r_in_error, r_in_last, r_in_data};
    end
  end

  // WRITE ADDRESS
  logic        aw_skid_valid;
  logic [39:7] aw_skid_addr;
  logic        aw_free;

  assign wr_req_ready = !aw_skid_valid && !wr_count[3];
  assign wr_take = wr_req_valid && wr_req_ready;
  assign aw_free = !axi_awvalid || axi_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_free) begin
      axi_awvalid <= aw_skid_valid || wr_take;
      aw_skid_valid <= 1'b0;
    end else if (wr_take) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      aw_skid_addr <= wr_req_addr;
    end
    if (aw_free) begin
      axi_awaddr <= aw_skid_valid ? aw_skid_addr : wr_req_addr;
    end
  end

  // WRITE DATA
  logic         w_skid_valid;
  logic         w_skid_last;
  logic [255:0] w_skid_data;
  logic [1:0]   w_beat;
  logic         w_take;
  logic         w_free;

  assign wd_ready = !w_skid_valid;
  assign w_take = wd_valid && wd_ready;
  assign w_free = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      w_skid_valid <= 1'b0;
      w_beat <= 2'd0;
    end else begin
      if (w_take) begin
        w_beat <= w_beat + 2'd1;
      end
      if (w_free) begin
        axi_wvalid <= w_skid_valid || w_take;
        axi_wlast <= w_skid_valid ? w_skid_last : w_beat == 2'd3;
        w_skid_valid <= 1'b0;
      end else if (w_take) begin
        w_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_skid_data <= wd_data;
      w_skid_last <= w_beat == 2'd3;
    end
    if (w_free) begin
      axi_wdata <= w_skid_valid ? w_skid_data : wd_data;
    end
  end

  // WRITE RESPONSE INPUT REGISTER
  logic       b_in_valid;
  logic       b_in_ready;   // axi_bready as the slave saw it
  logic [1:0] b_in_resp;

  always_ff @(posedge clk) begin
    b_in_valid <= axi_bvalid;
    b_in_resp <= axi_bresp;
  end

  // Responses are never held back, so bready follows only the enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_in_ready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      b_in_ready <= axi_bready;
      axi_bready <= accept_enable;
    end
  end

  assign wr_retire = b_in_valid && b_in_ready;
  assign wr_done = wr_retire;
  assign wr_error = wr_retire && b_in_resp != OKAY;

  // STATUS
  assign rd_outstanding_any = rd_count != 4'd0;
  assign wr_outstanding_any = wr_count != 4'd0 || axi_wvalid || w_skid_valid;

endmodule
