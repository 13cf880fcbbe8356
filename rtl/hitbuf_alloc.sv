module hitbuf_alloc
  import hitbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  // ray begin port
  input  logic                          ray_beg_valid,
  output logic                          ray_beg_ready,
  input  logic [T_W-1:0]                ray_beg_tmax,
  output logic [ID_W-1:0]               ray_beg_id,

  // control register, and a write to it that lands at the next edge
  input  logic                          ctrl_enable,
  input  logic [LIMIT_W-1:0]            ctrl_limit,
  input  logic                          ctrl_changing,

  // slots freed by the banks
  input  logic [BANKS-1:0]              free_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]  free_slot,

  // banks whose command word holds a begin
  input  logic [BANKS-1:0]              beg_held,

  // begin accepted in the last cycle
  output logic                          beg_valid,
  output logic [ID_W-1:0]               beg_id,
  output logic [T_W-1:0]                beg_tmax,

  // every slot free
  output logic                          idle
);

  // port register
  logic beg_port_valid;
  logic beg_port_taken;

  always_ff @(posedge clk) begin
    beg_port_valid <= ray_beg_valid;
    beg_tmax <= ray_beg_tmax;
    beg_port_taken <= ray_beg_ready;
    beg_id <= ray_beg_id;
  end

  assign beg_valid = beg_port_valid & beg_port_taken;

  // free map
  logic [BANKS-1:0][RAYS_PER_BANK-1:0] free_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < RAYS_PER_BANK; s++) begin
          if (free_valid[b] && free_slot[b] == SLOT_W'(s)) begin
            free_map[b][s] <= 1'b1;
          end else if (beg_valid && beg_id == {2'(b), SLOT_W'(s)}) begin
            free_map[b][s] <= 1'b0;
          end
        end
      end
    end
  end

  // control values, registered beside the allocator; the register port sits
  // across the die, so its flops reach only these and the offer's hold below
  logic                     enable_local;
  logic [RAYS_PER_BANK-1:0] below_limit;
  logic                     changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_local <= 1'b1;
      below_limit <= '1;
      changed <= 1'b0;
    end else begin
      enable_local <= ctrl_enable;
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        below_limit[s] <= LIMIT_W'(s) < ctrl_limit;
      end
      changed <= ctrl_changing;
    end
  end

  // lowest free slot under the limit in each bank
  logic [BANKS-1:0]                     bank_found;
  logic [BANKS-1:0][SLOT_W-1:0]         bank_slot;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [RAYS_PER_BANK-1:0] open_slots;
    logic [RAYS_PER_BANK-1:0] lowest;

    assign open_slots = free_map[b] & below_limit;

    always_comb begin
      logic lower_open;
      lower_open = 1'b0;
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        lowest[s] = open_slots[s] & ~lower_open;
        lower_open = lower_open | open_slots[s];
      end
      bank_slot[b] = '0;
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        bank_slot[b] = bank_slot[b] | ({SLOT_W{lowest[s]}} & SLOT_W'(s));
      end
    end

    assign bank_found[b] = |open_slots;
  end

  // a bank with a begin in its word, or one taken in the last cycle, is
  // skipped: the next begin would reach the word before the bank has taken
  // the first
  logic [BANKS-1:0] bank_open;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = bank_found[b] & ~beg_held[b];
      if (beg_valid && beg_id[ID_BANK_MSB:ID_BANK_LSB] == 2'(b)) begin
        bank_open[b] = 1'b0;
      end
    end
  end

  // banks are filled round-robin on the begins taken, whatever their spacing:
  // one offer is formed for a begin taken in this cycle, which skips the bank
  // on offer, and one for none, which keeps to the bank after the last begin
  // taken, and the begin port's valid picks between them
  logic [1:0]       offer_bank;
  logic [1:0]       after_offer;
  logic [1:0]       rr_bank;
  logic [BANKS-1:0] open_if_taken;
  logic [1:0]       bank_if_taken;
  logic [1:0]       bank_if_idle;
  logic             found_if_taken;
  logic             found_if_idle;

  assign offer_bank = ray_beg_id[ID_BANK_MSB:ID_BANK_LSB];
  assign after_offer = offer_bank + 2'd1;

  always_comb begin
    open_if_taken = bank_open;
    open_if_taken[offer_bank] = 1'b0;
  end

  always_comb begin
    bank_if_taken = after_offer;
    found_if_taken = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      logic [1:0] bank;
      bank = after_offer + 2'(step);
      if (!found_if_taken && open_if_taken[bank]) begin
        bank_if_taken = bank;
        found_if_taken = 1'b1;
      end
    end
  end

  always_comb begin
    bank_if_idle = rr_bank;
    found_if_idle = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      logic [1:0] bank;
      bank = rr_bank + 2'(step);
      if (!found_if_idle && bank_open[bank]) begin
        bank_if_idle = bank;
        found_if_idle = 1'b1;
      end
    end
  end

  // a control write lands in the local copy a cycle after the register, so
  // no offer follows it for two cycles and every offer is chosen under the
  // limit in force when it is taken
  logic offer_allowed;
  logic ready_if_taken;
  logic ready_if_idle;

  assign offer_allowed = enable_local & ~changed & ~ctrl_changing;
  assign ready_if_taken = offer_allowed & found_if_taken;
  assign ready_if_idle = offer_allowed & found_if_idle;

  // port_rst_n is the reset port itself; its copy here follows rst_n
  logic port_rst_q;

  always_ff @(posedge clk) begin
    port_rst_q <= port_rst_n;
  end

  // ray_beg_valid arrives at its 40% budget and only selects between the two
  // offers; the allocator is placed at the west edge beside the port
  logic taken;

  assign taken = ray_beg_valid & ray_beg_ready;

  logic [ID_W-1:0] id_if_taken;
  logic [ID_W-1:0] id_if_idle;

  assign id_if_taken = {bank_if_taken, bank_slot[bank_if_taken]};
  assign id_if_idle = {bank_if_idle, bank_slot[bank_if_idle]};

  always_ff @(posedge clk) begin
    if (taken) begin
      ray_beg_ready <= ready_if_taken & port_rst_q & port_rst_n;
      ray_beg_id <= id_if_taken;
    end else begin
      ray_beg_ready <= ready_if_idle & port_rst_q & port_rst_n;
      ray_beg_id <= id_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_bank <= '0;
    end else if (taken) begin
      rr_bank <= after_offer;
    end
  end

  // idle status
  always_ff @(posedge clk) begin
    idle <= (&free_map) & ~beg_valid;
  end

endmodule
