module hitbuf_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // register port, four-phase
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // request to the clk side, with its held words
  output logic        request,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,

  // acknowledge of the clk side, and its held read word
  input  logic        done,
  input  logic [31:0] read_data
);

  // port registers
  logic        req_port;
  logic        we_port;
  logic [7:0]  addr_port;
  logic [31:0] wdata_port;

  always_ff @(posedge reg_clk) begin
    req_port <= rp_req;
    we_port <= rp_we;
    addr_port <= rp_addr;
    wdata_port <= rp_wdata;
  end

  logic done_sync;

  hitbuf_sync u_done_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // after reset a request is served only once rp_req has been seen low, so a
  // request held across the reset is not served twice
  logic armed;
  logic start;
  logic finish;

  assign start = armed & req_port & ~request & ~rp_ack & ~done_sync;
  assign finish = request & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!req_port) begin
        armed <= 1'b1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= we_port;
      held_addr <= addr_port;
      held_wdata <= wdata_port;
    end
  end

  // acknowledge
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      rp_ack <= 1'b0;
    end else if (finish) begin
      rp_ack <= 1'b1;
    end else if (!req_port && !done_sync) begin
      rp_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      rp_rdata <= read_data;
    end
  end

endmodule
