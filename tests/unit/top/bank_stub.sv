module hitbuf_bank
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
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
  output logic                     du_valid,
  output logic [SLOT_W-1:0]        du_slot,
  output logic [T_W-1:0]           du_t,
  output logic                     du_end,
  output logic                     ahq_valid,
  input  logic                     ahq_ready,
  output logic [SLOT_W-1:0]        ahq_slot,
  output logic [CSLOT_W-1:0]       ahq_cslot,
  output logic [REC_W-1:0]         ahq_rec,
  input  logic                     ahs_valid,
  input  logic [SLOT_W-1:0]        ahs_slot,
  input  logic [CSLOT_W-1:0]       ahs_cslot,
  input  logic [1:0]               ahs_kind,
  input  logic [T_W-1:0]           ahs_t,
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [SLOT_W-1:0]        ret_slot,
  output logic [REC_W-1:0]         ret_rec,
  output logic                     st_free_valid,
  output logic [SLOT_W-1:0]        st_free_slot,
  output logic                     st_ev_commit,
  output logic                     st_ev_cull,
  output logic                     st_ev_perr,
  output logic [3:0]               st_perr_code,
  output logic [SLOT_W-1:0]        st_perr_slot,
  input  logic                     scan_en,
  input  logic [SCAN_BANK-1:0]     scan_in,
  output logic [SCAN_BANK-1:0]     scan_out
);

  // the bench's stand-in: takes words when not stalled, logs them, and
  // passes slot releases and errors from the bench's package
  int bank;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int n = 0; n + 6 < path.len(); n++) begin
      if (path.substr(n, n + 5) == "u_bank") begin
        bank = int'(path[n + 6]) - 48;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ready <= 1'b0;
      st_free_valid <= 1'b0;
      st_ev_perr <= 1'b0;
    end else begin
      xb_ready <= !smoke_pkg::stall[bank];
      st_free_valid <= smoke_pkg::free_valid[bank];
      st_free_slot <= smoke_pkg::free_slot[bank];
      st_ev_perr <= smoke_pkg::perr[bank];
      st_perr_code <= smoke_pkg::perr_code[bank];
      st_perr_slot <= smoke_pkg::perr_slot[bank];
      if (xb_valid && xb_ready) begin
        smoke_pkg::word_t word;
        word.cycle = smoke_pkg::cycle;
        word.cand = xb_cand;
        word.cand_slot = xb_cand_slot;
        word.cand_rec = xb_cand_rec;
        word.beg = xb_beg;
        word.beg_slot = xb_beg_slot;
        word.beg_tmax = xb_beg_tmax;
        word.fin = xb_end;
        word.end_slot = xb_end_slot;
        smoke_pkg::words[bank].push_back(word);
      end
    end
  end

  assign du_valid = 1'b0;
  assign du_slot = '0;
  assign du_t = '0;
  assign du_end = 1'b0;
  assign ahq_valid = 1'b0;
  assign ahq_slot = '0;
  assign ahq_cslot = '0;
  assign ahq_rec = '0;
  assign ret_valid = 1'b0;
  assign ret_slot = '0;
  assign ret_rec = '0;
  assign st_ev_commit = 1'b0;
  assign st_ev_cull = 1'b0;
  assign scan_out = scan_in;

  logic unused;
  assign unused = ^{ahq_ready, ahs_valid, ahs_slot, ahs_cslot, ahs_kind, ahs_t, ret_ready, scan_en};

endmodule
