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

  // the bench's stand-in: takes every request, answers nothing
  assign ahq0_ready = 1'b1;
  assign ahq1_ready = 1'b1;
  assign ahq2_ready = 1'b1;
  assign ahq3_ready = 1'b1;
  assign ahs0_valid = 1'b0;
  assign ahs0_slot = '0;
  assign ahs0_cslot = '0;
  assign ahs0_kind = '0;
  assign ahs0_t = '0;
  assign ahs1_valid = 1'b0;
  assign ahs1_slot = '0;
  assign ahs1_cslot = '0;
  assign ahs1_kind = '0;
  assign ahs1_t = '0;
  assign ahs2_valid = 1'b0;
  assign ahs2_slot = '0;
  assign ahs2_cslot = '0;
  assign ahs2_kind = '0;
  assign ahs2_t = '0;
  assign ahs3_valid = 1'b0;
  assign ahs3_slot = '0;
  assign ahs3_cslot = '0;
  assign ahs3_kind = '0;
  assign ahs3_t = '0;
  assign ah_req_valid = 1'b0;
  assign ah_req_data = '0;
  assign ah_rsp_ready = 1'b0;
  assign st_ev_req = 1'b0;
  assign st_ev_ignore = 1'b0;
  assign st_ev_accept = 1'b0;
  assign st_ev_accept_end = 1'b0;
  assign st_ev_rsp_error = 1'b0;
  assign st_ev_stale = 1'b0;
  assign st_err_tag = '0;
  assign scan_out = scan_in;

  logic unused;
  assign unused = ^{clk, rst_n, ahq0_valid, ahq0_slot, ahq0_cslot, ahq0_rec,
                    ahq1_valid, ahq1_slot, ahq1_cslot, ahq1_rec,
                    ahq2_valid, ahq2_slot, ahq2_cslot, ahq2_rec,
                    ahq3_valid, ahq3_slot, ahq3_cslot, ahq3_rec,
                    ah_req_ready, ah_rsp_valid, ah_rsp_tag, ah_rsp_kind, scan_en};

endmodule
