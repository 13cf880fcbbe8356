module bank_commit
  import hitbuf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // stage R: the command word in the input skid buffer's output register
  input  logic                                     r_valid,
  output logic                                     r_ready,
  input  logic                                     r_cand,
  input  logic [SLOT_W-1:0]                        r_cand_slot,
  input  logic [REC_W-1:0]                         r_cand_rec,
  input  logic                                     r_beg,
  input  logic [SLOT_W-1:0]                        r_beg_slot,
  input  logic [T_W-1:0]                           r_beg_tmax,
  input  logic                                     r_end,
  input  logic [SLOT_W-1:0]                        r_end_slot,

  // committed distance, read port A
  output logic [SLOT_W-1:0]                        read_slot,
  input  logic [T_W-1:0]                           read_t,

  // begin: write port 2 and the ray state
  output logic                                     beg_write,
  output logic [SLOT_W-1:0]                        beg_slot,
  output logic [T_W-1:0]                           beg_t,

  // ray state
  input  logic [RAYS_PER_BANK-1:0]                 ray_active,
  input  logic [RAYS_PER_BANK-1:0]                 ray_end_search,
  input  logic [RAYS_PER_BANK-1:0][CAND_SLOTS-1:0] ray_cand_pending,

  // response compare stage
  input  logic [SLOT_W-1:0]                        rsp_slot,
  input  logic                                     rsp_end_search,
  input  logic                                     rsp_commit,
  input  logic                                     rsp_update,
  input  logic [T_W-1:0]                           rsp_t,

  // any-hit queue can take a request
  input  logic                                     ahq_space,

  // stage C: the candidate and its decision
  output logic [SLOT_W-1:0]                        cand_slot,
  output logic [T_W-1:0]                           cand_t,
  output logic [REC_W-1:0]                         cand_rec,
  output logic                                     cand_commit,
  output logic                                     ah_take,
  output logic [CSLOT_W-1:0]                       ah_cslot,
  output logic [1:0]                               ah_write_early,

  // end of a ray, applied as its word leaves stage C
  output logic                                     end_apply,
  output logic [SLOT_W-1:0]                        end_slot,

  // events
  output logic                                     ev_cull,
  output logic                                     ev_perr,
  output logic [3:0]                               perr_code,
  output logic [SLOT_W-1:0]                        perr_slot
);

  // stage R checks
  logic [T_W-1:0]   r_t;
  logic             r_t_error;
  logic             r_slot_error;
  logic             r_end_slot_error;
  logic [REC_W-1:0] r_rec_clean;

  assign r_t = r_cand_rec[HIT_T_MSB:HIT_T_LSB];

  // sign with a non-zero magnitude, or a NaN; -0.0 passes as +0.0
  assign r_t_error = (r_t[31] && (r_t[30:0] != '0))
                  || ((r_t[30:23] == 8'hff) && (r_t[22:0] != '0));

  // ray state over every slot that a ray ID can name. A slot at or above
  // RAYS_PER_BANK reads as an inactive ray without end-search whose candidate
  // slots are all taken, so its word opens no candidate-store gate and every
  // index stays inside the vectors.
  localparam int NAMED_SLOTS = 1 << SLOT_W;

  logic [NAMED_SLOTS-1:0]                 named_active;
  logic [NAMED_SLOTS-1:0]                 named_end_search;
  logic [NAMED_SLOTS-1:0][CAND_SLOTS-1:0] named_pending;

  if (RAYS_PER_BANK < NAMED_SLOTS) begin : g_range
    assign r_slot_error = (r_cand_slot >= SLOT_W'(RAYS_PER_BANK));
    assign r_end_slot_error = (r_end_slot >= SLOT_W'(RAYS_PER_BANK));
    assign named_active = {{(NAMED_SLOTS - RAYS_PER_BANK){1'b0}}, ray_active};
    assign named_end_search = {{(NAMED_SLOTS - RAYS_PER_BANK){1'b0}}, ray_end_search};
    assign named_pending = {{(NAMED_SLOTS - RAYS_PER_BANK){{CAND_SLOTS{1'b1}}}}, ray_cand_pending};
  end else begin : g_full
    assign r_slot_error = 1'b0;
    assign r_end_slot_error = 1'b0;
    assign named_active = ray_active;
    assign named_end_search = ray_end_search;
    assign named_pending = ray_cand_pending;
  end

  always_comb begin
    r_rec_clean = r_cand_rec;
    r_rec_clean[HIT_T_MSB] = 1'b0;
  end

  assign read_slot = r_cand_slot;

  // stage C registers
  logic                c_valid;
  logic                c_cand;
  logic [SLOT_W-1:0]   c_slot;
  logic [REC_W-1:0]    c_rec;
  logic                c_t_error;
  logic                c_slot_error;
  logic [T_W-1:0]      c_dist;
  logic                c_end;
  logic [SLOT_W-1:0]   c_end_slot;
  logic                c_end_slot_error;
  logic                c_error_reported;

  // candidate decision
  logic                cand_live;
  logic                slot_ok;
  logic                cand_error;
  logic                cand_ok;
  logic                closer;
  logic                end_search_now;
  logic                take;
  logic                want_commit;
  logic                want_ah;
  logic [CAND_SLOTS-1:0] pending;
  logic                cslot_free;
  logic                end_error;
  logic                hold;
  logic                c_advance;

  assign cand_live = c_valid && c_cand && !c_error_reported;
  assign slot_ok = !c_slot_error && named_active[c_slot];
  assign cand_error = cand_live && (c_t_error || !slot_ok);
  assign cand_ok = cand_live && !c_t_error && slot_ok;
  assign closer = (cand_t[30:0] < c_dist[30:0]);

  // an accept-and-end-search in the response stage this cycle counts as earlier
  assign end_search_now = named_end_search[c_slot]
                       || (rsp_end_search && (rsp_slot == c_slot));

  assign take = cand_ok && closer && !end_search_now;
  assign want_commit = take && c_rec[HIT_OPAQUE];
  assign want_ah = take && !c_rec[HIT_OPAQUE];
  assign ev_cull = cand_ok && !take;

  // first free candidate slot
  assign pending = named_pending[c_slot];
  assign cslot_free = (pending != '1);

  always_comb begin
    ah_cslot = '0;
    for (int k = CAND_SLOTS - 1; k >= 0; k--) begin
      if (!pending[k]) begin
        ah_cslot = CSLOT_W'(k);
      end
    end
  end

  // a slot is active from its begin until its end reaches the bank; a candidate
  // in the end's own word is checked before the end applies
  assign end_error = c_valid && c_end && (c_end_slot_error || !named_active[c_end_slot]);

  // the response's update goes first; a fifth any-hit candidate or a full
  // queue waits; a word with two errors stays one more cycle to report the second
  assign hold = (want_commit && rsp_update)
             || (want_ah && !(cslot_free && ahq_space))
             || (cand_error && end_error);

  assign cand_commit = want_commit && !rsp_update;
  assign ah_take = want_ah && cslot_free && ahq_space;

  // early write enables of the candidate-store pairs, for their clock gates
  // A live non-opaque candidate that names pair p as its free candidate slot
  // covers every write of that pair: take, queue space and the forwarded
  // compare come later in the cycle than a gate's setup allows.
  logic cand_any_hit;
  logic low_pair_full;
  logic high_pair_full;

  assign cand_any_hit = c_valid && c_cand && !c_rec[HIT_OPAQUE];
  assign low_pair_full = pending[0] && pending[1];
  assign high_pair_full = pending[2] && pending[3];
  assign ah_write_early[0] = cand_any_hit && !low_pair_full;
  assign ah_write_early[1] = cand_any_hit && low_pair_full && !high_pair_full;
  assign c_advance = !c_valid || !hold;
  assign r_ready = c_advance;

  assign end_apply = c_valid && c_end && !end_error && !hold;
  assign end_slot = c_end_slot;

  // protocol errors, the candidate's first
  always_comb begin
    ev_perr = 1'b0;
    perr_code = ERR_NONE;
    perr_slot = c_slot;
    if (cand_error) begin
      ev_perr = 1'b1;
      perr_code = c_t_error && slot_ok ? ERR_CAND_T : ERR_CAND_SLOT;
    end else if (end_error && !hold) begin
      ev_perr = 1'b1;
      perr_code = ERR_END_SLOT;
      perr_slot = c_end_slot;
    end
  end

  // begin leaves stage R
  assign beg_write = r_valid && r_beg && c_advance;
  assign beg_slot = r_beg_slot;
  assign beg_t = r_beg_tmax;

  // distance into stage C, with this cycle's writes to the same slot. the late
  // decisions only pick between values made ready early. a held word sees no
  // begin and no commit of its own.
  logic           advance_rsp_match;
  logic           advance_cand_match;
  logic           advance_beg_match;
  logic           hold_rsp_match;
  logic [T_W-1:0] advance_base;
  logic [T_W-1:0] advance_dist;
  logic [T_W-1:0] hold_dist;
  logic [T_W-1:0] next_dist;

  assign advance_rsp_match = (rsp_slot == r_cand_slot);
  assign advance_cand_match = (c_slot == r_cand_slot);
  assign advance_beg_match = r_valid && r_beg && (r_beg_slot == r_cand_slot);
  assign hold_rsp_match = (rsp_slot == c_slot);

  assign advance_base = advance_beg_match ? r_beg_tmax : read_t;

  always_comb begin
    advance_dist = advance_base;
    if (rsp_commit && advance_rsp_match) begin
      advance_dist = rsp_t;
    end else if (cand_commit && advance_cand_match) begin
      advance_dist = cand_t;
    end
  end

  assign hold_dist = (rsp_commit && hold_rsp_match) ? rsp_t : c_dist;
  assign next_dist = c_advance ? advance_dist : hold_dist;

  // stage C control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_error_reported <= 1'b0;
    end else if (c_advance) begin
      c_valid <= r_valid;
      c_error_reported <= 1'b0;
    end else begin
      c_error_reported <= c_error_reported || cand_error;
    end
  end

  // stage C data
  always_ff @(posedge clk) begin
    if (c_advance) begin
      c_cand <= r_cand;
      c_slot <= r_cand_slot;
      c_rec <= r_rec_clean;
      c_t_error <= r_t_error;
      c_slot_error <= r_slot_error;
      c_end <= r_end;
      c_end_slot <= r_end_slot;
      c_end_slot_error <= r_end_slot_error;
    end
    c_dist <= next_dist;
  end

  assign cand_slot = c_slot;
  assign cand_t = c_rec[HIT_T_MSB:HIT_T_LSB];
  assign cand_rec = c_rec;

endmodule
