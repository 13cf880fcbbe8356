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

  // chains are stitched in layout, so scan_in has no reader here
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_BANK-1:0] scan_in_unread;
  assign scan_in_unread = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // input skid buffer; its output register is stage R
  localparam int WORD_W = 1 + SLOT_W + REC_W + 1 + SLOT_W + T_W + 1 + SLOT_W;

  logic               r_valid;
  logic               r_ready;
  logic               r_cand;
  logic [SLOT_W-1:0]  r_cand_slot;
  logic [REC_W-1:0]   r_cand_rec;
  logic               r_beg;
  logic [SLOT_W-1:0]  r_beg_slot;
  logic [T_W-1:0]     r_beg_tmax;
  logic               r_end;
  logic [SLOT_W-1:0]  r_end_slot;

  hitbuf_skid #(
    .WIDTH (WORD_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (xb_valid),
    .in_ready  (xb_ready),
    .in_data   ({xb_cand, xb_cand_slot, xb_cand_rec, xb_beg, xb_beg_slot, xb_beg_tmax,
                 xb_end, xb_end_slot}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  ({r_cand, r_cand_slot, r_cand_rec, r_beg, r_beg_slot, r_beg_tmax,
                 r_end, r_end_slot})
  );

  // wires between the units
  logic [SLOT_W-1:0]                        read_a_slot;
  logic [T_W-1:0]                           read_a_t;
  logic [SLOT_W-1:0]                        read_b_slot;
  logic [RAYS_PER_BANK-1:0]                 read_b_select;
  logic [T_W-1:0]                           read_b_t;

  logic                                     beg_write;
  logic [SLOT_W-1:0]                        beg_slot;
  logic [T_W-1:0]                           beg_t;
  logic                                     commit_write;
  logic [SLOT_W-1:0]                        commit_slot;
  logic [T_W-1:0]                           commit_t;

  logic [RAYS_PER_BANK-1:0]                 ray_active;
  logic [RAYS_PER_BANK-1:0]                 ray_end_search;
  logic [RAYS_PER_BANK-1:0]                 ray_half;
  logic [RAYS_PER_BANK-1:0][CAND_SLOTS-1:0] ray_cand_pending;

  logic [SLOT_W-1:0]                        cand_slot;
  logic [T_W-1:0]                           cand_t;
  logic [REC_W-1:0]                         cand_rec;
  logic                                     cand_commit;
  logic                                     ah_take;
  logic [CSLOT_W-1:0]                       ah_cslot;
  logic [1:0]                               ah_write_early;
  logic                                     ahq_space;
  logic                                     end_apply;
  logic [SLOT_W-1:0]                        end_slot;

  logic                                     store_read;
  logic [SLOT_W-1:0]                        store_slot;
  logic [CSLOT_W-1:0]                       store_cslot;
  logic [REC_W-1:0]                         store_rec;
  logic                                     rsp_valid;
  logic [SLOT_W-1:0]                        rsp_slot;
  logic [CSLOT_W-1:0]                       rsp_cslot;
  logic                                     rsp_end_search;
  logic                                     rsp_commit;
  logic                                     rsp_update;
  logic [T_W-1:0]                           rsp_t;
  logic [T_W-1:0]                           rsp_update_t;
  logic [REC_W-1:0]                         rsp_rec;

  logic                                     buffer_write;
  logic [SLOT_W-1:0]                        buffer_write_slot;
  logic                                     buffer_write_half;
  logic [REC_W-1:0]                         buffer_write_rec;
  logic                                     buffer_read_early;
  logic                                     buffer_read;
  logic [SLOT_W-1:0]                        buffer_read_slot;
  logic                                     buffer_read_half;
  logic [REC_W-1:0]                         buffer_read_rec;

  logic                                     finish_space;
  logic                                     finish_valid;
  logic [SLOT_W-1:0]                        finish_slot;
  logic                                     finish_half;
  logic                                     finish_hit;
  logic                                     returned;
  logic [SLOT_W-1:0]                        returned_slot;
  logic                                     returned_half;

  logic                                     ev_cull;
  logic                                     ev_perr;
  logic [3:0]                               perr_code;
  logic [SLOT_W-1:0]                        perr_slot;

  // committed distance
  bank_dreg u_dreg (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_a_slot   (read_a_slot),
    .read_a_t      (read_a_t),
    .read_b_slot   (read_b_slot),
    .read_b_select (read_b_select),
    .read_b_t      (read_b_t),
    .write_1_en    (commit_write),
    .write_1_slot  (commit_slot),
    .write_1_t     (commit_t),
    .write_2_en    (beg_write),
    .write_2_slot  (beg_slot),
    .write_2_t     (beg_t)
  );

  // candidate pipeline, stages R and C
  bank_commit u_commit (
    .clk              (clk),
    .rst_n            (rst_n),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_cand           (r_cand),
    .r_cand_slot      (r_cand_slot),
    .r_cand_rec       (r_cand_rec),
    .r_beg            (r_beg),
    .r_beg_slot       (r_beg_slot),
    .r_beg_tmax       (r_beg_tmax),
    .r_end            (r_end),
    .r_end_slot       (r_end_slot),
    .read_slot        (read_a_slot),
    .read_t           (read_a_t),
    .beg_write        (beg_write),
    .beg_slot         (beg_slot),
    .beg_t            (beg_t),
    .ray_active       (ray_active),
    .ray_end_search   (ray_end_search),
    .ray_cand_pending (ray_cand_pending),
    .rsp_slot         (rsp_slot),
    .rsp_end_search   (rsp_end_search),
    .rsp_commit       (rsp_commit),
    .rsp_update       (rsp_update),
    .rsp_t            (rsp_t),
    .ahq_space        (ahq_space),
    .cand_slot        (cand_slot),
    .cand_t           (cand_t),
    .cand_rec         (cand_rec),
    .cand_commit      (cand_commit),
    .ah_take          (ah_take),
    .ah_cslot         (ah_cslot),
    .ah_write_early   (ah_write_early),
    .end_apply        (end_apply),
    .end_slot         (end_slot),
    .ev_cull          (ev_cull),
    .ev_perr          (ev_perr),
    .perr_code        (perr_code),
    .perr_slot        (perr_slot)
  );

  // response path
  bank_rsp u_rsp (
    .clk            (clk),
    .rst_n          (rst_n),
    .ahs_valid      (ahs_valid),
    .ahs_slot       (ahs_slot),
    .ahs_cslot      (ahs_cslot),
    .ahs_kind       (ahs_kind),
    .ahs_t          (ahs_t),
    .read_slot      (read_b_slot),
    .read_select    (read_b_select),
    .read_t         (read_b_t),
    .store_read     (store_read),
    .store_slot     (store_slot),
    .store_cslot    (store_cslot),
    .store_rec      (store_rec),
    .cand_commit    (cand_commit),
    .cand_slot      (cand_slot),
    .cand_t         (cand_t),
    .rsp_valid      (rsp_valid),
    .rsp_slot       (rsp_slot),
    .rsp_cslot      (rsp_cslot),
    .rsp_end_search (rsp_end_search),
    .rsp_commit     (rsp_commit),
    .rsp_update     (rsp_update),
    .rsp_t          (rsp_t),
    .rsp_update_t   (rsp_update_t),
    .rsp_rec        (rsp_rec)
  );

  // commit write port and committed buffer write register
  bank_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .rsp_commit   (rsp_commit),
    .rsp_slot     (rsp_slot),
    .rsp_t        (rsp_t),
    .rsp_rec      (rsp_rec),
    .cand_commit  (cand_commit),
    .cand_slot    (cand_slot),
    .cand_t       (cand_t),
    .cand_rec     (cand_rec),
    .ray_half     (ray_half),
    .commit_write (commit_write),
    .commit_slot  (commit_slot),
    .commit_t     (commit_t),
    .buffer_write (buffer_write),
    .buffer_slot  (buffer_write_slot),
    .buffer_half  (buffer_write_half),
    .buffer_rec   (buffer_write_rec)
  );

  // candidate store
  bank_cstore u_cstore (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_clock_en (ah_write_early),
    .write_en       (ah_take),
    .write_slot     (cand_slot),
    .write_cslot    (ah_cslot),
    .write_rec      (cand_rec),
    .read_en        (store_read),
    .read_slot      (store_slot),
    .read_cslot     (store_cslot),
    .read_rec       (store_rec)
  );

  // committed buffer
  bank_cbuf u_cbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_clock_en (buffer_read_early),
    .write_en      (buffer_write),
    .write_slot    (buffer_write_slot),
    .write_half    (buffer_write_half),
    .write_rec     (buffer_write_rec),
    .read_en       (buffer_read),
    .read_slot     (buffer_read_slot),
    .read_half     (buffer_read_half),
    .read_rec      (buffer_read_rec)
  );

  // any-hit request queue
  bank_ahq u_ahq (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (ah_take),
    .space      (ahq_space),
    .push_slot  (cand_slot),
    .push_cslot (ah_cslot),
    .push_rec   (cand_rec),
    .ahq_valid  (ahq_valid),
    .ahq_ready  (ahq_ready),
    .ahq_slot   (ahq_slot),
    .ahq_cslot  (ahq_cslot),
    .ahq_rec    (ahq_rec)
  );

  // ray state, finish and slot release
  bank_ray u_ray (
    .clk              (clk),
    .rst_n            (rst_n),
    .beg_write        (beg_write),
    .beg_slot         (beg_slot),
    .end_apply        (end_apply),
    .end_slot         (end_slot),
    .ah_take          (ah_take),
    .ah_slot          (cand_slot),
    .ah_cslot         (ah_cslot),
    .rsp_valid        (rsp_valid),
    .rsp_slot         (rsp_slot),
    .rsp_cslot        (rsp_cslot),
    .rsp_end_search   (rsp_end_search),
    .rsp_commit       (rsp_commit),
    .cand_commit      (cand_commit),
    .buffer_write     (buffer_write),
    .buffer_slot      (buffer_write_slot),
    .cand_slot        (cand_slot),
    .finish_space     (finish_space),
    .finish_valid     (finish_valid),
    .finish_slot      (finish_slot),
    .finish_half      (finish_half),
    .finish_hit       (finish_hit),
    .returned         (returned),
    .returned_slot    (returned_slot),
    .returned_half    (returned_half),
    .ray_active       (ray_active),
    .ray_end_search   (ray_end_search),
    .ray_half         (ray_half),
    .ray_cand_pending (ray_cand_pending),
    .st_free_valid    (st_free_valid),
    .st_free_slot     (st_free_slot)
  );

  // return path
  bank_ret u_ret (
    .clk               (clk),
    .rst_n             (rst_n),
    .finish_space      (finish_space),
    .finish_valid      (finish_valid),
    .finish_slot       (finish_slot),
    .finish_half       (finish_half),
    .finish_hit        (finish_hit),
    .buffer_read_early (buffer_read_early),
    .buffer_read       (buffer_read),
    .buffer_slot       (buffer_read_slot),
    .buffer_half       (buffer_read_half),
    .buffer_rec        (buffer_read_rec),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_slot          (ret_slot),
    .ret_rec           (ret_rec),
    .returned          (returned),
    .returned_slot     (returned_slot),
    .returned_half     (returned_half)
  );

  // distance updates
  bank_du u_du (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_update     (rsp_update),
    .rsp_slot       (rsp_slot),
    .rsp_update_t   (rsp_update_t),
    .rsp_end_search (rsp_end_search),
    .cand_commit    (cand_commit),
    .cand_slot      (cand_slot),
    .cand_t         (cand_t),
    .du_valid       (du_valid),
    .du_slot        (du_slot),
    .du_t           (du_t),
    .du_end         (du_end)
  );

  // counters' events
  bank_events u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit       (commit_write),
    .cull         (ev_cull),
    .perr         (ev_perr),
    .perr_code    (perr_code),
    .perr_slot    (perr_slot),
    .st_ev_commit (st_ev_commit),
    .st_ev_cull   (st_ev_cull),
    .st_ev_perr   (st_ev_perr),
    .st_perr_code (st_perr_code),
    .st_perr_slot (st_perr_slot)
  );

endmodule
