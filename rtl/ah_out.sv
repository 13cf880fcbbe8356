module ah_out
  import hitbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [AH_REQ_W-1:0] in_data,

  output logic                ah_req_valid,
  input  logic                ah_req_ready,
  output logic [AH_REQ_W-1:0] ah_req_data,

  output logic                sent
);

  // ah_req_ready reaches the enables of both registers with no flop between
  hitbuf_skid #(
    .WIDTH (AH_REQ_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (ah_req_valid),
    .out_ready (ah_req_ready),
    .out_data  (ah_req_data)
  );

  // request event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= ah_req_valid & ah_req_ready;
    end
  end

endmodule
