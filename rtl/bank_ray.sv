module bank_ray
  import hitbuf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // begin and end from the candidate pipeline
  input  logic                                     beg_write,
  input  logic [SLOT_W-1:0]                        beg_slot,
  input  logic                                     end_apply,
  input  logic [SLOT_W-1:0]                        end_slot,

  // candidate slots taken in stage C and freed by the response path
  input  logic                                     ah_take,
  input  logic [SLOT_W-1:0]                        ah_slot,
  input  logic [CSLOT_W-1:0]                       ah_cslot,
  input  logic                                     rsp_valid,
  input  logic [SLOT_W-1:0]                        rsp_slot,
  input  logic [CSLOT_W-1:0]                       rsp_cslot,
  input  logic                                     rsp_end_search,

  // commits and the work that still holds a ray open
  input  logic                                     rsp_commit,
  input  logic                                     cand_commit,
  input  logic                                     buffer_write,
  input  logic [SLOT_W-1:0]                        buffer_slot,
  input  logic [SLOT_W-1:0]                        cand_slot,

  // finished halves to the return path, and halves that have left it
  input  logic                                     finish_space,
  output logic                                     finish_valid,
  output logic [SLOT_W-1:0]                        finish_slot,
  output logic                                     finish_half,
  output logic                                     finish_hit,
  input  logic                                     returned,
  input  logic [SLOT_W-1:0]                        returned_slot,
  input  logic                                     returned_half,

  // state per slot
  output logic [RAYS_PER_BANK-1:0]                 ray_active,
  output logic [RAYS_PER_BANK-1:0]                 ray_end_search,
  output logic [RAYS_PER_BANK-1:0]                 ray_half,
  output logic [RAYS_PER_BANK-1:0][CAND_SLOTS-1:0] ray_cand_pending,

  // slot release to the allocator
  output logic                                     st_free_valid,
  output logic [SLOT_W-1:0]                        st_free_slot
);

  logic [RAYS_PER_BANK-1:0]      ray_ended;
  logic [RAYS_PER_BANK-1:0][1:0] hit;
  logic [RAYS_PER_BANK-1:0][1:0] return_pending;
  logic [RAYS_PER_BANK-1:0]      free_due;

  // a ray finishes once nothing of it is left in flight
  logic [RAYS_PER_BANK-1:0] ready;
  logic [RAYS_PER_BANK-1:0] finish_select;

  always_comb begin
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      ready[s] = ray_ended[s]
              && (ray_cand_pending[s] == '0)
              && !(buffer_write && (buffer_slot == SLOT_W'(s)));
    end
  end

  // Finish order rotates: the lowest ready slot at or above the slot after
  // the last one finished goes first, else the lowest ready slot. A ready
  // slot therefore finishes within RAYS_PER_BANK finishes, however long
  // lower slots keep becoming ready (bench sequence pipeline_progress).
  logic [SLOT_W-1:0]        finish_next;
  logic [RAYS_PER_BANK-1:0] ready_upper;
  logic [RAYS_PER_BANK-1:0] upper_select;
  logic [RAYS_PER_BANK-1:0] lower_select;
  logic [SLOT_W-1:0]        upper_slot;
  logic [SLOT_W-1:0]        lower_slot;

  always_comb begin
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      ready_upper[s] = ready[s] && (SLOT_W'(s) >= finish_next);
    end
  end

  always_comb begin
    upper_select = '0;
    upper_slot = '0;
    lower_select = '0;
    lower_slot = '0;
    for (int s = RAYS_PER_BANK - 1; s >= 0; s--) begin
      if (ready_upper[s]) begin
        upper_select = '0;
        upper_select[s] = 1'b1;
        upper_slot = SLOT_W'(s);
      end
      if (ready[s]) begin
        lower_select = '0;
        lower_select[s] = 1'b1;
        lower_slot = SLOT_W'(s);
      end
    end
  end

  assign finish_select = (ready_upper != '0) ? upper_select : lower_select;
  assign finish_slot = (ready_upper != '0) ? upper_slot : lower_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_next <= '0;
    end else if (finish_valid) begin
      finish_next <= finish_slot + SLOT_W'(1);
    end
  end

  // half and hit bit of the chosen slot, through the one-hot select so that
  // they need not wait for the encoded slot
  logic [RAYS_PER_BANK-1:0] hit_current;

  always_comb begin
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      hit_current[s] = hit[s][ray_half[s]];
    end
  end

  assign finish_valid = finish_space && (ready != '0);
  assign finish_half = |(finish_select & ray_half);
  assign finish_hit = |(finish_select & hit_current);

  // a slot is free once its next half has streamed out
  logic [RAYS_PER_BANK-1:0] free_ready;
  logic [RAYS_PER_BANK-1:0] free_select;
  logic [SLOT_W-1:0]        free_slot;

  always_comb begin
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      free_ready[s] = free_due[s] && !return_pending[s][ray_half[s]];
    end
  end

  always_comb begin
    free_select = '0;
    free_slot = '0;
    for (int s = RAYS_PER_BANK - 1; s >= 0; s--) begin
      if (free_ready[s]) begin
        free_select = '0;
        free_select[s] = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  // control state per slot: active from the begin until the end reaches the
  // bank, then ended until the ray finishes
  for (genvar s = 0; s < RAYS_PER_BANK; s++) begin : g_slot
    logic begin_here;
    logic end_here;
    logic finish_here;

    assign begin_here = beg_write && (beg_slot == SLOT_W'(s));
    assign end_here = end_apply && (end_slot == SLOT_W'(s));
    assign finish_here = finish_valid && finish_select[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ray_active[s] <= 1'b0;
        ray_ended[s] <= 1'b0;
        ray_end_search[s] <= 1'b0;
        ray_half[s] <= 1'b0;
        ray_cand_pending[s] <= '0;
        return_pending[s] <= '0;
        free_due[s] <= 1'b0;
      end else begin
        if (begin_here) begin
          ray_active[s] <= 1'b1;
          ray_ended[s] <= 1'b0;
        end else if (end_here) begin
          ray_active[s] <= 1'b0;
          ray_ended[s] <= 1'b1;
        end else if (finish_here) begin
          ray_ended[s] <= 1'b0;
        end

        if (begin_here) begin
          ray_end_search[s] <= 1'b0;
        end else if (rsp_end_search && (rsp_slot == SLOT_W'(s))) begin
          ray_end_search[s] <= 1'b1;
        end

        for (int k = 0; k < CAND_SLOTS; k++) begin
          if (ah_take && (ah_slot == SLOT_W'(s)) && (ah_cslot == CSLOT_W'(k))) begin
            ray_cand_pending[s][k] <= 1'b1;
          end else if (rsp_valid && (rsp_slot == SLOT_W'(s)) && (rsp_cslot == CSLOT_W'(k))) begin
            ray_cand_pending[s][k] <= 1'b0;
          end
        end

        for (int h = 0; h < 2; h++) begin
          if (finish_here && (ray_half[s] == 1'(h))) begin
            return_pending[s][h] <= 1'b1;
          end else if (returned && (returned_slot == SLOT_W'(s)) && (returned_half == 1'(h))) begin
            return_pending[s][h] <= 1'b0;
          end
        end

        if (finish_here) begin
          ray_half[s] <= !ray_half[s];
          free_due[s] <= 1'b1;
        end else if (free_select[s]) begin
          free_due[s] <= 1'b0;
        end
      end
    end

    // hit bit per half: cleared at begin, set by every commit
    always_ff @(posedge clk) begin
      if (begin_here) begin
        hit[s][ray_half[s]] <= 1'b0;
      end else if ((rsp_commit && (rsp_slot == SLOT_W'(s)))
                   || (cand_commit && (cand_slot == SLOT_W'(s)))) begin
        hit[s][ray_half[s]] <= 1'b1;
      end
    end
  end

  // free report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_free_valid <= 1'b0;
    end else begin
      st_free_valid <= (free_ready != '0);
    end
  end

  always_ff @(posedge clk) begin
    st_free_slot <= free_slot;
  end

endmodule
