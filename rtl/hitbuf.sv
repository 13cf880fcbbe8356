module hitbuf
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // candidates from the four intersection pipes
  input  logic                     cand0_valid,
  output logic                     cand0_ready,
  input  logic [HIT_W-1:0]         cand0_hit,
  input  logic                     cand1_valid,
  output logic                     cand1_ready,
  input  logic [HIT_W-1:0]         cand1_hit,
  input  logic                     cand2_valid,
  output logic                     cand2_ready,
  input  logic [HIT_W-1:0]         cand2_hit,
  input  logic                     cand3_valid,
  output logic                     cand3_ready,
  input  logic [HIT_W-1:0]         cand3_hit,

  // ray begin and end
  input  logic                     ray_beg_valid,
  output logic                     ray_beg_ready,
  input  logic [T_W-1:0]           ray_beg_tmax,
  output logic [ID_W-1:0]          ray_beg_id,
  input  logic                     ray_end_valid,
  output logic                     ray_end_ready,
  input  logic [ID_W-1:0]          ray_end_id,

  // distance updates, one port per bank
  output logic                     dupd0_valid,
  output logic [ID_W-1:0]          dupd0_id,
  output logic [T_W-1:0]           dupd0_t,
  output logic                     dupd0_end,
  output logic                     dupd1_valid,
  output logic [ID_W-1:0]          dupd1_id,
  output logic [T_W-1:0]           dupd1_t,
  output logic                     dupd1_end,
  output logic                     dupd2_valid,
  output logic [ID_W-1:0]          dupd2_id,
  output logic [T_W-1:0]           dupd2_t,
  output logic                     dupd2_end,
  output logic                     dupd3_valid,
  output logic [ID_W-1:0]          dupd3_id,
  output logic [T_W-1:0]           dupd3_t,
  output logic                     dupd3_end,

  // any-hit bus to the shader
  output logic                     ah_req_valid,
  input  logic                     ah_req_ready,
  output logic [AH_REQ_W-1:0]      ah_req_data,
  input  logic                     ah_rsp_valid,
  output logic                     ah_rsp_ready,
  input  logic [TAG_W-1:0]         ah_rsp_tag,
  input  logic [1:0]               ah_rsp_kind,

  // return port to the shader register file
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [HIT_W-1:0]         ret_data,

  // register port on reg_clk, four-phase
  input  logic                     rp_req,
  input  logic                     rp_we,
  input  logic [7:0]               rp_addr,
  input  logic [31:0]              rp_wdata,
  output logic                     rp_ack,
  output logic [31:0]              rp_rdata,

  // scan: chains 0..2 top clk, 3 top reg_clk, 4..19 banks (4 each), 20..21 any-hit
  input  logic                     scan_en,
  input  logic [SCAN_ALL-1:0]      scan_in,
  output logic [SCAN_ALL-1:0]      scan_out
);

  // resets: the logic enters and leaves reset a cycle after rst_n, and the
  // partitions register it once more; the top's port handshakes are held off
  // from the first edge of rst_n until the logic runs. Each port flop group
  // takes the rst_n port itself and keeps its own copy of rst_q, so the port's
  // wire ends in one gate beside each group.
  logic rst_q;
  logic bank_rst_q;
  logic anyhit_rst_q;
  logic reg_rst_q;
  logic reg_port_rst_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    bank_rst_q <= rst_n;
    anyhit_rst_q <= rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst_n;
  end

  assign reg_port_rst_n = reg_rst_n & reg_rst_q;

  // candidate ports as arrays
  logic [PORTS-1:0]             cand_valid;
  logic [PORTS-1:0]             cand_ready;
  logic [PORTS-1:0][HIT_W-1:0]  cand_hit;

  assign cand_valid = {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  assign cand_hit = {cand3_hit, cand2_hit, cand1_hit, cand0_hit};
  assign cand0_ready = cand_ready[0];
  assign cand1_ready = cand_ready[1];
  assign cand2_ready = cand_ready[2];
  assign cand3_ready = cand_ready[3];

  // bank-side signals
  logic [BANKS-1:0]              xb_valid;
  logic [BANKS-1:0]              xb_ready;
  logic [BANKS-1:0]              xb_cand;
  logic [BANKS-1:0][SLOT_W-1:0]  xb_cand_slot;
  logic [BANKS-1:0][REC_W-1:0]   xb_cand_rec;
  logic [BANKS-1:0]              xb_beg;
  logic [BANKS-1:0][SLOT_W-1:0]  xb_beg_slot;
  logic [BANKS-1:0][T_W-1:0]     xb_beg_tmax;
  logic [BANKS-1:0]              xb_end;
  logic [BANKS-1:0][SLOT_W-1:0]  xb_end_slot;
  logic [BANKS-1:0]              du_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  du_slot;
  logic [BANKS-1:0][T_W-1:0]     du_t;
  logic [BANKS-1:0]              du_end;
  logic [BANKS-1:0]              ahq_valid;
  logic [BANKS-1:0]              ahq_ready;
  logic [BANKS-1:0][SLOT_W-1:0]  ahq_slot;
  logic [BANKS-1:0][CSLOT_W-1:0] ahq_cslot;
  logic [BANKS-1:0][REC_W-1:0]   ahq_rec;
  logic [BANKS-1:0]              ahs_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  ahs_slot;
  logic [BANKS-1:0][CSLOT_W-1:0] ahs_cslot;
  logic [BANKS-1:0][1:0]         ahs_kind;
  logic [BANKS-1:0][T_W-1:0]     ahs_t;
  logic [BANKS-1:0]              bank_ret_valid;
  logic [BANKS-1:0]              bank_ret_ready;
  logic [BANKS-1:0][SLOT_W-1:0]  bank_ret_slot;
  logic [BANKS-1:0][REC_W-1:0]   bank_ret_rec;
  logic [BANKS-1:0]              free_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  free_slot;
  logic [BANKS-1:0]              bank_commit;
  logic [BANKS-1:0]              bank_cull;
  logic [BANKS-1:0]              bank_perr;
  logic [BANKS-1:0][3:0]         bank_perr_code;
  logic [BANKS-1:0][SLOT_W-1:0]  bank_perr_slot;

  // allocator
  logic                 ctrl_enable;
  logic [LIMIT_W-1:0]   ctrl_limit;
  logic                 ctrl_changing;
  logic [BANKS-1:0]     beg_held;
  logic                 beg_valid;
  logic [ID_W-1:0]      beg_id;
  logic [T_W-1:0]       beg_tmax;
  logic                 idle;

  hitbuf_alloc u_alloc (
    .clk           (clk),
    .rst_n         (rst_q),
    .port_rst_n    (rst_n),
    .ray_beg_valid (ray_beg_valid),
    .ray_beg_ready (ray_beg_ready),
    .ray_beg_tmax  (ray_beg_tmax),
    .ray_beg_id    (ray_beg_id),
    .ctrl_enable   (ctrl_enable),
    .ctrl_limit    (ctrl_limit),
    .ctrl_changing (ctrl_changing),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .beg_held      (beg_held),
    .beg_valid     (beg_valid),
    .beg_id        (beg_id),
    .beg_tmax      (beg_tmax),
    .idle          (idle)
  );

  // crossbar
  logic [2:0] cand_count;

  hitbuf_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_q),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_hit      (cand_hit),
    .ray_end_valid (ray_end_valid),
    .ray_end_ready (ray_end_ready),
    .ray_end_id    (ray_end_id),
    .beg_valid     (beg_valid),
    .beg_id        (beg_id),
    .beg_tmax      (beg_tmax),
    .beg_held      (beg_held),
    .xb_valid      (xb_valid),
    .xb_ready      (xb_ready),
    .xb_cand       (xb_cand),
    .xb_cand_slot  (xb_cand_slot),
    .xb_cand_rec   (xb_cand_rec),
    .xb_beg        (xb_beg),
    .xb_beg_slot   (xb_beg_slot),
    .xb_beg_tmax   (xb_beg_tmax),
    .xb_end        (xb_end),
    .xb_end_slot   (xb_end_slot),
    .cand_count    (cand_count)
  );

  // banks
  hitbuf_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_q),
    .xb_valid      (xb_valid[0]),
    .xb_ready      (xb_ready[0]),
    .xb_cand       (xb_cand[0]),
    .xb_cand_slot  (xb_cand_slot[0]),
    .xb_cand_rec   (xb_cand_rec[0]),
    .xb_beg        (xb_beg[0]),
    .xb_beg_slot   (xb_beg_slot[0]),
    .xb_beg_tmax   (xb_beg_tmax[0]),
    .xb_end        (xb_end[0]),
    .xb_end_slot   (xb_end_slot[0]),
    .du_valid      (du_valid[0]),
    .du_slot       (du_slot[0]),
    .du_t          (du_t[0]),
    .du_end        (du_end[0]),
    .ahq_valid     (ahq_valid[0]),
    .ahq_ready     (ahq_ready[0]),
    .ahq_slot      (ahq_slot[0]),
    .ahq_cslot     (ahq_cslot[0]),
    .ahq_rec       (ahq_rec[0]),
    .ahs_valid     (ahs_valid[0]),
    .ahs_slot      (ahs_slot[0]),
    .ahs_cslot     (ahs_cslot[0]),
    .ahs_kind      (ahs_kind[0]),
    .ahs_t         (ahs_t[0]),
    .ret_valid     (bank_ret_valid[0]),
    .ret_ready     (bank_ret_ready[0]),
    .ret_slot      (bank_ret_slot[0]),
    .ret_rec       (bank_ret_rec[0]),
    .st_free_valid (free_valid[0]),
    .st_free_slot  (free_slot[0]),
    .st_ev_commit  (bank_commit[0]),
    .st_ev_cull    (bank_cull[0]),
    .st_ev_perr    (bank_perr[0]),
    .st_perr_code  (bank_perr_code[0]),
    .st_perr_slot  (bank_perr_slot[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_OWN + 0 * SCAN_BANK +: SCAN_BANK]),
    .scan_out      (scan_out[SCAN_TOP_OWN + 0 * SCAN_BANK +: SCAN_BANK])
  );

  hitbuf_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_q),
    .xb_valid      (xb_valid[1]),
    .xb_ready      (xb_ready[1]),
    .xb_cand       (xb_cand[1]),
    .xb_cand_slot  (xb_cand_slot[1]),
    .xb_cand_rec   (xb_cand_rec[1]),
    .xb_beg        (xb_beg[1]),
    .xb_beg_slot   (xb_beg_slot[1]),
    .xb_beg_tmax   (xb_beg_tmax[1]),
    .xb_end        (xb_end[1]),
    .xb_end_slot   (xb_end_slot[1]),
    .du_valid      (du_valid[1]),
    .du_slot       (du_slot[1]),
    .du_t          (du_t[1]),
    .du_end        (du_end[1]),
    .ahq_valid     (ahq_valid[1]),
    .ahq_ready     (ahq_ready[1]),
    .ahq_slot      (ahq_slot[1]),
    .ahq_cslot     (ahq_cslot[1]),
    .ahq_rec       (ahq_rec[1]),
    .ahs_valid     (ahs_valid[1]),
    .ahs_slot      (ahs_slot[1]),
    .ahs_cslot     (ahs_cslot[1]),
    .ahs_kind      (ahs_kind[1]),
    .ahs_t         (ahs_t[1]),
    .ret_valid     (bank_ret_valid[1]),
    .ret_ready     (bank_ret_ready[1]),
    .ret_slot      (bank_ret_slot[1]),
    .ret_rec       (bank_ret_rec[1]),
    .st_free_valid (free_valid[1]),
    .st_free_slot  (free_slot[1]),
    .st_ev_commit  (bank_commit[1]),
    .st_ev_cull    (bank_cull[1]),
    .st_ev_perr    (bank_perr[1]),
    .st_perr_code  (bank_perr_code[1]),
    .st_perr_slot  (bank_perr_slot[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_OWN + 1 * SCAN_BANK +: SCAN_BANK]),
    .scan_out      (scan_out[SCAN_TOP_OWN + 1 * SCAN_BANK +: SCAN_BANK])
  );

  hitbuf_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_q),
    .xb_valid      (xb_valid[2]),
    .xb_ready      (xb_ready[2]),
    .xb_cand       (xb_cand[2]),
    .xb_cand_slot  (xb_cand_slot[2]),
    .xb_cand_rec   (xb_cand_rec[2]),
    .xb_beg        (xb_beg[2]),
    .xb_beg_slot   (xb_beg_slot[2]),
    .xb_beg_tmax   (xb_beg_tmax[2]),
    .xb_end        (xb_end[2]),
    .xb_end_slot   (xb_end_slot[2]),
    .du_valid      (du_valid[2]),
    .du_slot       (du_slot[2]),
    .du_t          (du_t[2]),
    .du_end        (du_end[2]),
    .ahq_valid     (ahq_valid[2]),
    .ahq_ready     (ahq_ready[2]),
    .ahq_slot      (ahq_slot[2]),
    .ahq_cslot     (ahq_cslot[2]),
    .ahq_rec       (ahq_rec[2]),
    .ahs_valid     (ahs_valid[2]),
    .ahs_slot      (ahs_slot[2]),
    .ahs_cslot     (ahs_cslot[2]),
    .ahs_kind      (ahs_kind[2]),
    .ahs_t         (ahs_t[2]),
    .ret_valid     (bank_ret_valid[2]),
    .ret_ready     (bank_ret_ready[2]),
    .ret_slot      (bank_ret_slot[2]),
    .ret_rec       (bank_ret_rec[2]),
    .st_free_valid (free_valid[2]),
    .st_free_slot  (free_slot[2]),
    .st_ev_commit  (bank_commit[2]),
    .st_ev_cull    (bank_cull[2]),
    .st_ev_perr    (bank_perr[2]),
    .st_perr_code  (bank_perr_code[2]),
    .st_perr_slot  (bank_perr_slot[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_OWN + 2 * SCAN_BANK +: SCAN_BANK]),
    .scan_out      (scan_out[SCAN_TOP_OWN + 2 * SCAN_BANK +: SCAN_BANK])
  );

  hitbuf_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_q),
    .xb_valid      (xb_valid[3]),
    .xb_ready      (xb_ready[3]),
    .xb_cand       (xb_cand[3]),
    .xb_cand_slot  (xb_cand_slot[3]),
    .xb_cand_rec   (xb_cand_rec[3]),
    .xb_beg        (xb_beg[3]),
    .xb_beg_slot   (xb_beg_slot[3]),
    .xb_beg_tmax   (xb_beg_tmax[3]),
    .xb_end        (xb_end[3]),
    .xb_end_slot   (xb_end_slot[3]),
    .du_valid      (du_valid[3]),
    .du_slot       (du_slot[3]),
    .du_t          (du_t[3]),
    .du_end        (du_end[3]),
    .ahq_valid     (ahq_valid[3]),
    .ahq_ready     (ahq_ready[3]),
    .ahq_slot      (ahq_slot[3]),
    .ahq_cslot     (ahq_cslot[3]),
    .ahq_rec       (ahq_rec[3]),
    .ahs_valid     (ahs_valid[3]),
    .ahs_slot      (ahs_slot[3]),
    .ahs_cslot     (ahs_cslot[3]),
    .ahs_kind      (ahs_kind[3]),
    .ahs_t         (ahs_t[3]),
    .ret_valid     (bank_ret_valid[3]),
    .ret_ready     (bank_ret_ready[3]),
    .ret_slot      (bank_ret_slot[3]),
    .ret_rec       (bank_ret_rec[3]),
    .st_free_valid (free_valid[3]),
    .st_free_slot  (free_slot[3]),
    .st_ev_commit  (bank_commit[3]),
    .st_ev_cull    (bank_cull[3]),
    .st_ev_perr    (bank_perr[3]),
    .st_perr_code  (bank_perr_code[3]),
    .st_perr_slot  (bank_perr_slot[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_OWN + 3 * SCAN_BANK +: SCAN_BANK]),
    .scan_out      (scan_out[SCAN_TOP_OWN + 3 * SCAN_BANK +: SCAN_BANK])
  );

  // any-hit partition; its shader side is the top's any-hit ports
  logic ah_ev_req;
  logic ah_ev_ignore;
  logic ah_ev_accept;
  logic ah_ev_accept_end;
  logic ah_ev_rsp_error;
  logic ah_ev_stale;
  logic [TAG_W-1:0] ah_err_tag;

  hitbuf_anyhit u_anyhit (
    .clk              (clk),
    .rst_n            (anyhit_rst_q),
    .ahq0_valid       (ahq_valid[0]),
    .ahq0_ready       (ahq_ready[0]),
    .ahq0_slot        (ahq_slot[0]),
    .ahq0_cslot       (ahq_cslot[0]),
    .ahq0_rec         (ahq_rec[0]),
    .ahq1_valid       (ahq_valid[1]),
    .ahq1_ready       (ahq_ready[1]),
    .ahq1_slot        (ahq_slot[1]),
    .ahq1_cslot       (ahq_cslot[1]),
    .ahq1_rec         (ahq_rec[1]),
    .ahq2_valid       (ahq_valid[2]),
    .ahq2_ready       (ahq_ready[2]),
    .ahq2_slot        (ahq_slot[2]),
    .ahq2_cslot       (ahq_cslot[2]),
    .ahq2_rec         (ahq_rec[2]),
    .ahq3_valid       (ahq_valid[3]),
    .ahq3_ready       (ahq_ready[3]),
    .ahq3_slot        (ahq_slot[3]),
    .ahq3_cslot       (ahq_cslot[3]),
    .ahq3_rec         (ahq_rec[3]),
    .ahs0_valid       (ahs_valid[0]),
    .ahs0_slot        (ahs_slot[0]),
    .ahs0_cslot       (ahs_cslot[0]),
    .ahs0_kind        (ahs_kind[0]),
    .ahs0_t           (ahs_t[0]),
    .ahs1_valid       (ahs_valid[1]),
    .ahs1_slot        (ahs_slot[1]),
    .ahs1_cslot       (ahs_cslot[1]),
    .ahs1_kind        (ahs_kind[1]),
    .ahs1_t           (ahs_t[1]),
    .ahs2_valid       (ahs_valid[2]),
    .ahs2_slot        (ahs_slot[2]),
    .ahs2_cslot       (ahs_cslot[2]),
    .ahs2_kind        (ahs_kind[2]),
    .ahs2_t           (ahs_t[2]),
    .ahs3_valid       (ahs_valid[3]),
    .ahs3_slot        (ahs_slot[3]),
    .ahs3_cslot       (ahs_cslot[3]),
    .ahs3_kind        (ahs_kind[3]),
    .ahs3_t           (ahs_t[3]),
    .ah_req_valid     (ah_req_valid),
    .ah_req_ready     (ah_req_ready),
    .ah_req_data      (ah_req_data),
    .ah_rsp_valid     (ah_rsp_valid),
    .ah_rsp_ready     (ah_rsp_ready),
    .ah_rsp_tag       (ah_rsp_tag),
    .ah_rsp_kind      (ah_rsp_kind),
    .st_ev_req        (ah_ev_req),
    .st_ev_ignore     (ah_ev_ignore),
    .st_ev_accept     (ah_ev_accept),
    .st_ev_accept_end (ah_ev_accept_end),
    .st_ev_rsp_error  (ah_ev_rsp_error),
    .st_ev_stale      (ah_ev_stale),
    .st_err_tag       (ah_err_tag),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_TOP_OWN + BANKS * SCAN_BANK +: SCAN_ANYHIT]),
    .scan_out         (scan_out[SCAN_TOP_OWN + BANKS * SCAN_BANK +: SCAN_ANYHIT])
  );

  // return path
  logic ret_fire;

  hitbuf_ret u_ret (
    .clk        (clk),
    .rst_n      (rst_q),
    .port_rst_n (rst_n),
    .bank_valid (bank_ret_valid),
    .bank_ready (bank_ret_ready),
    .bank_slot  (bank_ret_slot),
    .bank_rec   (bank_ret_rec),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_fire   (ret_fire)
  );

  // distance updates
  logic [BANKS-1:0]           dupd_valid;
  logic [BANKS-1:0][ID_W-1:0] dupd_id;
  logic [BANKS-1:0][T_W-1:0]  dupd_t;
  logic [BANKS-1:0]           dupd_end;

  hitbuf_dupd u_dupd (
    .clk        (clk),
    .port_rst_n (rst_n),
    .du_valid   (du_valid),
    .du_slot    (du_slot),
    .du_t       (du_t),
    .du_end     (du_end),
    .dupd_valid (dupd_valid),
    .dupd_id    (dupd_id),
    .dupd_t     (dupd_t),
    .dupd_end   (dupd_end)
  );

  assign dupd0_valid = dupd_valid[0];
  assign dupd0_id = dupd_id[0];
  assign dupd0_t = dupd_t[0];
  assign dupd0_end = dupd_end[0];
  assign dupd1_valid = dupd_valid[1];
  assign dupd1_id = dupd_id[1];
  assign dupd1_t = dupd_t[1];
  assign dupd1_end = dupd_end[1];
  assign dupd2_valid = dupd_valid[2];
  assign dupd2_id = dupd_id[2];
  assign dupd2_t = dupd_t[2];
  assign dupd2_end = dupd_end[2];
  assign dupd3_valid = dupd_valid[3];
  assign dupd3_id = dupd_id[3];
  assign dupd3_t = dupd_t[3];
  assign dupd3_end = dupd_end[3];

  // register port
  hitbuf_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_q),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_q),
    .reg_port_rst_n (reg_port_rst_n),
    .rp_req         (rp_req),
    .rp_we          (rp_we),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .ctrl_enable    (ctrl_enable),
    .ctrl_limit     (ctrl_limit),
    .ctrl_changing  (ctrl_changing),
    .idle           (idle),
    .cand_count     (cand_count),
    .ret_fire       (ret_fire),
    .bank_commit    (bank_commit),
    .bank_cull      (bank_cull),
    .bank_perr      (bank_perr),
    .bank_perr_code (bank_perr_code),
    .bank_perr_slot (bank_perr_slot),
    .ah_req         (ah_ev_req),
    .ah_ignore      (ah_ev_ignore),
    .ah_accept      (ah_ev_accept),
    .ah_accept_end  (ah_ev_accept_end),
    .ah_rsp_error   (ah_ev_rsp_error),
    .ah_stale       (ah_ev_stale),
    .ah_err_tag     (ah_err_tag)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_TOP_OWN-1:0] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_TOP_OWN-1:0] scan_in_unread;
  assign scan_in_unread = scan_in[SCAN_TOP_OWN-1:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
