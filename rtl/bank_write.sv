module bank_write
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // commits from the response path and from stage C, never both
  input  logic                     rsp_commit,
  input  logic [SLOT_W-1:0]        rsp_slot,
  input  logic [T_W-1:0]           rsp_t,
  input  logic [REC_W-1:0]         rsp_rec,
  input  logic                     cand_commit,
  input  logic [SLOT_W-1:0]        cand_slot,
  input  logic [T_W-1:0]           cand_t,
  input  logic [REC_W-1:0]         cand_rec,

  input  logic [RAYS_PER_BANK-1:0] ray_half,

  // write port 1 of the committed distance
  output logic                     commit_write,
  output logic [SLOT_W-1:0]        commit_slot,
  output logic [T_W-1:0]           commit_t,

  // committed buffer write, one cycle later
  output logic                     buffer_write,
  output logic [SLOT_W-1:0]        buffer_slot,
  output logic                     buffer_half,
  output logic [REC_W-1:0]         buffer_rec
);

  logic             rsp_half;
  logic             cand_half;
  logic [REC_W-1:0] rsp_flagged;
  logic [REC_W-1:0] cand_flagged;

  // bit 127 of a committed record is the hit flag
  always_comb begin
    rsp_flagged = rsp_rec;
    rsp_flagged[HIT_OPAQUE] = 1'b1;
    cand_flagged = cand_rec;
    cand_flagged[HIT_OPAQUE] = 1'b1;
  end

  assign commit_write = rsp_commit || cand_commit;
  assign commit_slot = rsp_commit ? rsp_slot : cand_slot;
  assign commit_t = rsp_commit ? rsp_t : cand_t;
  assign rsp_half = ray_half[rsp_slot];
  assign cand_half = ray_half[cand_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= commit_write;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_write) begin
      buffer_slot <= commit_slot;
      if (rsp_commit) begin
        buffer_half <= rsp_half;
        buffer_rec <= rsp_flagged;
      end else begin
        buffer_half <= cand_half;
        buffer_rec <= cand_flagged;
      end
    end
  end

endmodule
