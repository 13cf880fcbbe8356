module hitbuf_bank
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // command word from the crossbar: an optional candidate, begin and end
  input  logic                     xb_valid,
  output logic                     xb_ready,
  input  logic                     xb_cand,
  input  logic [SLOT_W-1:0]        xb_cand_slot,
  input  logic [REC_W-1:0]         xb_cand_rec,
  input  logic                     xb_beg,
  input  logic [SLOT_W-1:0]        xb_beg_slot,
  input  logic [T_W-1:0]           xb_beg_tmax,
  input  logic                     xb_end,
  input  logic [SLOT_W-1:0]        xb_end_slot,

  // distance update toward traversal, no ready
  output logic                     du_valid,
  output logic [SLOT_W-1:0]        du_slot,
  output logic [T_W-1:0]           du_t,
  output logic                     du_end,

  // any-hit request to the any-hit partition
  output logic                     ahq_valid,
  input  logic                     ahq_ready,
  output logic [SLOT_W-1:0]        ahq_slot,
  output logic [CSLOT_W-1:0]       ahq_cslot,
  output logic [REC_W-1:0]         ahq_rec,

  // any-hit response from the any-hit partition, never back-pressured
  input  logic                     ahs_valid,
  input  logic [SLOT_W-1:0]        ahs_slot,
  input  logic [CSLOT_W-1:0]       ahs_cslot,
  input  logic [1:0]               ahs_kind,
  input  logic [T_W-1:0]           ahs_t,

  // return stream: bit 127 of ret_rec is the hit flag
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [SLOT_W-1:0]        ret_slot,
  output logic [REC_W-1:0]         ret_rec,

  // slot release to the allocator, and events for the counters
  output logic                     st_free_valid,
  output logic [SLOT_W-1:0]        st_free_slot,
  output logic                     st_ev_commit,
  output logic                     st_ev_cull,
  output logic                     st_ev_perr,
  output logic [3:0]               st_perr_code,
  output logic [SLOT_W-1:0]        st_perr_slot,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_BANK-1:0]     scan_in,
  output logic [SCAN_BANK-1:0]     scan_out
);
