module bank_rsp
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // any-hit response port
  input  logic                     ahs_valid,
  input  logic [SLOT_W-1:0]        ahs_slot,
  input  logic [CSLOT_W-1:0]       ahs_cslot,
  input  logic [1:0]               ahs_kind,
  input  logic [T_W-1:0]           ahs_t,

  // committed distance, read port B
  output logic [SLOT_W-1:0]        read_slot,
  output logic [RAYS_PER_BANK-1:0] read_select,
  input  logic [T_W-1:0]           read_t,

  // candidate store read
  output logic                     store_read,
  output logic [SLOT_W-1:0]        store_slot,
  output logic [CSLOT_W-1:0]       store_cslot,
  input  logic [REC_W-1:0]         store_rec,

  // this cycle's commit from stage C
  input  logic                     cand_commit,
  input  logic [SLOT_W-1:0]        cand_slot,
  input  logic [T_W-1:0]           cand_t,

  // compare stage
  output logic                     rsp_valid,
  output logic [SLOT_W-1:0]        rsp_slot,
  output logic [CSLOT_W-1:0]       rsp_cslot,
  output logic                     rsp_end_search,
  output logic                     rsp_commit,
  output logic                     rsp_update,
  output logic [T_W-1:0]           rsp_t,
  output logic [T_W-1:0]           rsp_update_t,
  output logic [REC_W-1:0]         rsp_rec
);

  // read stage: the port register
  logic                read_valid;
  logic [SLOT_W-1:0]   read_stage_slot;
  logic [CSLOT_W-1:0]  read_stage_cslot;
  logic [1:0]          read_stage_kind;
  logic [T_W-1:0]      read_stage_t;

  // the read address is decoded ahead of its register, so the read of the
  // committed distance waits for no decoder
  logic [RAYS_PER_BANK-1:0] read_stage_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ahs_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_slot <= ahs_slot;
    read_stage_cslot <= ahs_cslot;
    read_stage_kind <= ahs_kind;
    read_stage_t <= ahs_t;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      read_stage_select[s] <= (ahs_slot == SLOT_W'(s));
    end
  end

  assign read_slot = read_stage_slot;
  assign read_select = read_stage_select;
  assign store_read = read_valid;
  assign store_slot = read_stage_slot;
  assign store_cslot = read_stage_cslot;

  // compare stage registers
  logic                compare_valid;
  logic [SLOT_W-1:0]   compare_slot;
  logic [CSLOT_W-1:0]  compare_cslot;
  logic [1:0]          compare_kind;
  logic [T_W-1:0]      compare_t;
  logic [T_W-1:0]      compare_dist;

  // distance into the compare stage, with this cycle's commit to the same slot.
  // the late commit decision only picks between two values made ready early.
  // no begin can write a slot with a response in flight, since the slot still
  // has a pending candidate slot.
  logic           rsp_match;
  logic           cand_match;
  logic [T_W-1:0] other_dist;
  logic [T_W-1:0] next_dist;

  assign rsp_match = (compare_slot == read_stage_slot);
  assign cand_match = cand_commit && (cand_slot == read_stage_slot);
  assign other_dist = cand_match ? cand_t : read_t;
  assign next_dist = (rsp_commit && rsp_match) ? compare_t : other_dist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_slot <= read_stage_slot;
    compare_cslot <= read_stage_cslot;
    compare_kind <= read_stage_kind;
    compare_t <= read_stage_t;
    compare_dist <= next_dist;
  end

  // accept commits only if strictly closer, the sign bit aside; kind 3 is
  // taken as an ignore
  logic accept;
  logic end_search;
  logic closer;

  // kind decode, kept for metal fixes
  bank_kind_decode u_kind_decode (
    .kind       (compare_kind),
    .accept     (accept),
    .end_search (end_search)
  );

  assign closer = (compare_t[30:0] < compare_dist[30:0]);
  assign rsp_valid = compare_valid;
  assign rsp_slot = compare_slot;
  assign rsp_cslot = compare_cslot;
  assign rsp_end_search = compare_valid && end_search;
  assign rsp_commit = compare_valid && accept && closer;
  assign rsp_t = compare_t;
  assign rsp_rec = store_rec;

  // every accept-and-end-search sends an update with end = 1 in its own cycle:
  // its commit update, or else an end-only update with the committed distance
  assign rsp_update = rsp_commit || rsp_end_search;
  assign rsp_update_t = rsp_commit ? compare_t : compare_dist;

endmodule
