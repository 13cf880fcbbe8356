module bank_du
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // the response path's update, which holds a candidate's commit back a cycle
  input  logic                     rsp_update,
  input  logic [SLOT_W-1:0]        rsp_slot,
  input  logic [T_W-1:0]           rsp_update_t,
  input  logic                     rsp_end_search,

  // a candidate's commit
  input  logic                     cand_commit,
  input  logic [SLOT_W-1:0]        cand_slot,
  input  logic [T_W-1:0]           cand_t,

  // distance update port
  output logic                     du_valid,
  output logic [SLOT_W-1:0]        du_slot,
  output logic [T_W-1:0]           du_t,
  output logic                     du_end
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      du_valid <= 1'b0;
    end else begin
      du_valid <= rsp_update || cand_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_update) begin
      du_slot <= rsp_slot;
      du_t <= rsp_update_t;
    end else if (cand_commit) begin
      du_slot <= cand_slot;
      du_t <= cand_t;
    end
    du_end <= rsp_end_search;
  end

endmodule
