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
  input  logic [T_W-1:0]           read_t,

  // candidate store read
  output logic                     store_read,
  output logic [SLOT_W-1:0]        store_slot,
  output logic [CSLOT_W-1:0]       store_cslot,
  input  logic [REC_W-1:0]         store_rec,

  // this cycle's writes to the committed distance
  input  logic                     commit_write,
  input  logic [SLOT_W-1:0]        commit_slot,
  input  logic [T_W-1:0]           commit_t,
  input  logic                     beg_write,
  input  logic [SLOT_W-1:0]        beg_slot,
  input  logic [T_W-1:0]           beg_t,

  input  logic [RAYS_PER_BANK-1:0] ray_end_search,

  // compare stage
  output logic                     rsp_valid,
  output logic [SLOT_W-1:0]        rsp_slot,
  output logic [CSLOT_W-1:0]       rsp_cslot,
  output logic                     rsp_end_search,
  output logic                     rsp_end_first,
  output logic                     rsp_commit,
  output logic [T_W-1:0]           rsp_t,
  output logic [REC_W-1:0]         rsp_rec
);

  // read stage: the port register
  logic                read_valid;
  logic [SLOT_W-1:0]   read_stage_slot;
  logic [CSLOT_W-1:0]  read_stage_cslot;
  logic [1:0]          read_stage_kind;
  logic [T_W-1:0]      read_stage_t;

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

  assign read_slot = read_stage_slot;
  assign store_read = read_valid;
  assign store_slot = read_stage_slot;
  assign store_cslot = read_stage_cslot;

  // distance into the compare stage, with this cycle's writes to the same slot
  logic [T_W-1:0] next_dist;

  always_comb begin
    next_dist = read_t;
    if (commit_write && (commit_slot == read_stage_slot)) begin
      next_dist = commit_t;
    end else if (beg_write && (beg_slot == read_stage_slot)) begin
      next_dist = beg_t;
    end
  end

  // compare stage registers
  logic                compare_valid;
  logic [SLOT_W-1:0]   compare_slot;
  logic [CSLOT_W-1:0]  compare_cslot;
  logic [1:0]          compare_kind;
  logic [T_W-1:0]      compare_t;

  // the sign bit takes no part in the compare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [T_W-1:0]      compare_dist;
  /* verilator lint_on UNUSEDSIGNAL */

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

  // accept commits only if strictly closer; kind 3 is taken as an ignore
  logic accept;

  assign accept = (compare_kind == KIND_ACCEPT) || (compare_kind == KIND_ACCEPT_END);
  assign rsp_valid = compare_valid;
  assign rsp_slot = compare_slot;
  assign rsp_cslot = compare_cslot;
  assign rsp_end_search = (compare_kind == KIND_ACCEPT_END);
  assign rsp_end_first = compare_valid && rsp_end_search && !ray_end_search[compare_slot];
  assign rsp_commit = compare_valid && accept && (compare_t[30:0] < compare_dist[30:0]);
  assign rsp_t = compare_t;
  assign rsp_rec = store_rec;

endmodule
