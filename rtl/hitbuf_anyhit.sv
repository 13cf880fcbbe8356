module hitbuf_anyhit
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // request queues of banks 0..3
  input  logic                     ahq0_valid,
  output logic                     ahq0_ready,
  input  logic [SLOT_W-1:0]        ahq0_slot,
  input  logic [CSLOT_W-1:0]       ahq0_cslot,
  input  logic [REC_W-1:0]         ahq0_rec,
  input  logic                     ahq1_valid,
  output logic                     ahq1_ready,
  input  logic [SLOT_W-1:0]        ahq1_slot,
  input  logic [CSLOT_W-1:0]       ahq1_cslot,
  input  logic [REC_W-1:0]         ahq1_rec,
  input  logic                     ahq2_valid,
  output logic                     ahq2_ready,
  input  logic [SLOT_W-1:0]        ahq2_slot,
  input  logic [CSLOT_W-1:0]       ahq2_cslot,
  input  logic [REC_W-1:0]         ahq2_rec,
  input  logic                     ahq3_valid,
  output logic                     ahq3_ready,
  input  logic [SLOT_W-1:0]        ahq3_slot,
  input  logic [CSLOT_W-1:0]       ahq3_cslot,
  input  logic [REC_W-1:0]         ahq3_rec,

  // responses to banks 0..3, no ready
  output logic                     ahs0_valid,
  output logic [SLOT_W-1:0]        ahs0_slot,
  output logic [CSLOT_W-1:0]       ahs0_cslot,
  output logic [1:0]               ahs0_kind,
  output logic [T_W-1:0]           ahs0_t,
  output logic                     ahs1_valid,
  output logic [SLOT_W-1:0]        ahs1_slot,
  output logic [CSLOT_W-1:0]       ahs1_cslot,
  output logic [1:0]               ahs1_kind,
  output logic [T_W-1:0]           ahs1_t,
  output logic                     ahs2_valid,
  output logic [SLOT_W-1:0]        ahs2_slot,
  output logic [CSLOT_W-1:0]       ahs2_cslot,
  output logic [1:0]               ahs2_kind,
  output logic [T_W-1:0]           ahs2_t,
  output logic                     ahs3_valid,
  output logic [SLOT_W-1:0]        ahs3_slot,
  output logic [CSLOT_W-1:0]       ahs3_cslot,
  output logic [1:0]               ahs3_kind,
  output logic [T_W-1:0]           ahs3_t,

  // shader side: requests {tag, hit} and responses
  output logic                     ah_req_valid,
  input  logic                     ah_req_ready,
  output logic [AH_REQ_W-1:0]      ah_req_data,
  input  logic                     ah_rsp_valid,
  output logic                     ah_rsp_ready,
  input  logic [TAG_W-1:0]         ah_rsp_tag,
  input  logic [1:0]               ah_rsp_kind,

  // events for the counters and the error capture
  output logic                     st_ev_req,
  output logic                     st_ev_ignore,
  output logic                     st_ev_accept,
  output logic                     st_ev_accept_end,
  output logic                     st_ev_rsp_error,
  output logic                     st_ev_stale,
  output logic [TAG_W-1:0]         st_err_tag,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_ANYHIT-1:0]   scan_in,
  output logic [SCAN_ANYHIT-1:0]   scan_out
);

  localparam int ENTRY_W = 2 + SLOT_W + CSLOT_W + T_W;
  localparam int QUEUE_W = SLOT_W + CSLOT_W + REC_W;

  // bank request ports as arrays
  logic [BANKS-1:0]   ahq_valid;
  logic [BANKS-1:0]   ahq_ready;
  logic [QUEUE_W-1:0] ahq_word [BANKS];

  assign ahq_valid = {ahq3_valid, ahq2_valid, ahq1_valid, ahq0_valid};
  assign ahq_word[0] = {ahq0_slot, ahq0_cslot, ahq0_rec};
  assign ahq_word[1] = {ahq1_slot, ahq1_cslot, ahq1_rec};
  assign ahq_word[2] = {ahq2_slot, ahq2_cslot, ahq2_rec};
  assign ahq_word[3] = {ahq3_slot, ahq3_cslot, ahq3_rec};
  assign ahq0_ready = ahq_ready[0];
  assign ahq1_ready = ahq_ready[1];
  assign ahq2_ready = ahq_ready[2];
  assign ahq3_ready = ahq_ready[3];

  // input registers, ready from a flop
  logic [BANKS-1:0]   head_valid;
  logic [BANKS-1:0]   grant;
  logic [QUEUE_W-1:0] head_word [BANKS];
  logic [SLOT_W-1:0]  head_slot [BANKS];
  logic [CSLOT_W-1:0] head_cslot [BANKS];
  logic [REC_W-1:0]   head_rec [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_in
    hitbuf_skid #(
      .WIDTH (QUEUE_W)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (ahq_valid[b]),
      .in_ready  (ahq_ready[b]),
      .in_data   (ahq_word[b]),
      .out_valid (head_valid[b]),
      .out_ready (grant[b]),
      .out_data  (head_word[b])
    );

    assign {head_slot[b], head_cslot[b], head_rec[b]} = head_word[b];
  end

  // arbitration
  logic               issue_ready;
  logic               granted;
  logic [1:0]         grant_bank;
  logic [SLOT_W-1:0]  grant_slot;
  logic [CSLOT_W-1:0] grant_cslot;
  logic [REC_W-1:0]   grant_rec;
  logic               tag_valid;
  logic [TAG_W-1:0]   tag;
  logic               out_ready;

  assign issue_ready = tag_valid & out_ready;

  ah_arb u_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_cslot  (head_cslot),
    .head_rec    (head_rec),
    .issue_ready (issue_ready),
    .grant       (grant),
    .granted     (granted),
    .grant_bank  (grant_bank),
    .grant_slot  (grant_slot),
    .grant_cslot (grant_cslot),
    .grant_rec   (grant_rec)
  );

  // tags and table
  logic               check_valid;
  logic [TAG_W-1:0]   check_tag;
  logic               check_hit;
  logic [ENTRY_W-1:0] alloc_entry;
  logic [ENTRY_W-1:0] entry;

  assign alloc_entry = {grant_bank, grant_slot, grant_cslot, grant_rec[HIT_T_MSB:HIT_T_LSB]};

  ah_tags #(
    .ENTRY_W (ENTRY_W)
  ) u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .next_valid  (tag_valid),
    .next_tag    (tag),
    .alloc       (granted),
    .alloc_entry (alloc_entry),
    .check_valid (check_valid),
    .check_tag   (check_tag),
    .check_hit   (check_hit),
    .entry       (entry)
  );

  // request register to the shader
  logic [AH_REQ_W-1:0] request;

  assign request = {tag, grant_bank, grant_slot, grant_rec};

  ah_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (granted),
    .in_ready     (out_ready),
    .in_data      (request),
    .ah_req_valid (ah_req_valid),
    .ah_req_ready (ah_req_ready),
    .ah_req_data  (ah_req_data),
    .sent         (st_ev_req)
  );

  // responses
  logic [BANKS-1:0]   ahs_valid;
  logic [SLOT_W-1:0]  ahs_slot [BANKS];
  logic [CSLOT_W-1:0] ahs_cslot [BANKS];
  logic [1:0]         ahs_kind [BANKS];
  logic [T_W-1:0]     ahs_t [BANKS];

  ah_rsp #(
    .ENTRY_W (ENTRY_W)
  ) u_rsp (
    .clk           (clk),
    .rst_n         (rst_n),
    .ah_rsp_valid  (ah_rsp_valid),
    .ah_rsp_ready  (ah_rsp_ready),
    .ah_rsp_tag    (ah_rsp_tag),
    .ah_rsp_kind   (ah_rsp_kind),
    .check_valid   (check_valid),
    .check_tag     (check_tag),
    .check_hit     (check_hit),
    .entry         (entry),
    .ahs_valid     (ahs_valid),
    .ahs_slot      (ahs_slot),
    .ahs_cslot     (ahs_cslot),
    .ahs_kind      (ahs_kind),
    .ahs_t         (ahs_t),
    .ev_ignore     (st_ev_ignore),
    .ev_accept     (st_ev_accept),
    .ev_accept_end (st_ev_accept_end),
    .ev_rsp_error  (st_ev_rsp_error),
    .ev_stale      (st_ev_stale),
    .err_tag       (st_err_tag)
  );

  assign ahs0_valid = ahs_valid[0];
  assign ahs0_slot = ahs_slot[0];
  assign ahs0_cslot = ahs_cslot[0];
  assign ahs0_kind = ahs_kind[0];
  assign ahs0_t = ahs_t[0];
  assign ahs1_valid = ahs_valid[1];
  assign ahs1_slot = ahs_slot[1];
  assign ahs1_cslot = ahs_cslot[1];
  assign ahs1_kind = ahs_kind[1];
  assign ahs1_t = ahs_t[1];
  assign ahs2_valid = ahs_valid[2];
  assign ahs2_slot = ahs_slot[2];
  assign ahs2_cslot = ahs_cslot[2];
  assign ahs2_kind = ahs_kind[2];
  assign ahs2_t = ahs_t[2];
  assign ahs3_valid = ahs_valid[3];
  assign ahs3_slot = ahs_slot[3];
  assign ahs3_cslot = ahs_cslot[3];
  assign ahs3_kind = ahs_kind[3];
  assign ahs3_t = ahs_t[3];

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
