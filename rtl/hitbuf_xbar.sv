module hitbuf_xbar
  import hitbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,

  // candidate ports
  input  logic [PORTS-1:0]              cand_valid,
  output logic [PORTS-1:0]              cand_ready,
  input  logic [PORTS-1:0][HIT_W-1:0]   cand_hit,

  // ray end port
  input  logic                          ray_end_valid,
  output logic                          ray_end_ready,
  input  logic [ID_W-1:0]               ray_end_id,

  // begin accepted in the last cycle, from the allocator
  input  logic                          beg_valid,
  input  logic [ID_W-1:0]               beg_id,
  input  logic [T_W-1:0]                beg_tmax,
  output logic [BANKS-1:0]              beg_held,

  // command words to the banks
  output logic [BANKS-1:0]              xb_valid,
  input  logic [BANKS-1:0]              xb_ready,
  output logic [BANKS-1:0]              xb_cand,
  output logic [BANKS-1:0][SLOT_W-1:0]  xb_cand_slot,
  output logic [BANKS-1:0][REC_W-1:0]   xb_cand_rec,
  output logic [BANKS-1:0]              xb_beg,
  output logic [BANKS-1:0][SLOT_W-1:0]  xb_beg_slot,
  output logic [BANKS-1:0][T_W-1:0]     xb_beg_tmax,
  output logic [BANKS-1:0]              xb_end,
  output logic [BANKS-1:0][SLOT_W-1:0]  xb_end_slot,

  // candidate handshakes of the last cycle
  output logic [2:0]                    cand_count
);

  // three stored entries per port besides the port register carry one
  // candidate per port and cycle while cand_ready is formed from flops alone,
  // without the banks' late xb_ready
  localparam int DEPTH = 3;
  localparam int ENTRIES = PORTS * DEPTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int WORD_W = SLOT_W + REC_W;
  localparam int BANK_MSB = HIT_ID_LSB + ID_BANK_MSB;
  localparam int BANK_LSB = HIT_ID_LSB + ID_BANK_LSB;
  localparam int COUNT_W = $clog2(ENTRIES + PORTS + 1);

  // age bit of entries a < b: 1 while a is the older
  function automatic int pair_index(int a, int b);
    return a * ENTRIES - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic is_older(logic [PAIRS-1:0] age, int a, int b);
    if (a < b) begin
      return age[pair_index(a, b)];
    end
    return ~age[pair_index(b, a)];
  endfunction

  // port registers
  logic [PORTS-1:0]             port_valid;
  logic [PORTS-1:0]             port_taken;
  logic [PORTS-1:0][HIT_W-1:0]  port_hit;
  logic [PORTS-1:0]             port_entry;

  always_ff @(posedge clk) begin
    port_valid <= cand_valid;
    port_hit <= cand_hit;
    port_taken <= cand_ready;
  end

  assign port_entry = port_valid & port_taken;

  // stored entries, entry i * DEPTH + k belongs to port i. An entry sent in
  // one cycle is marked gone and freed in the next, so the late xb_ready
  // reaches only the gone flags.
  logic [ENTRIES-1:0]             store_valid;
  logic [ENTRIES-1:0]             store_gone;
  logic [ENTRIES-1:0]             store_live;
  logic [ENTRIES-1:0][HIT_W-1:0]  store_hit;
  logic [ENTRIES-1:0]             store_write;
  logic [PAIRS-1:0]               store_age;

  assign store_live = store_valid & ~store_gone;

  // every port entry goes to the port's first free entry, where it is gone at
  // once if it was sent from the port
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      logic placed;
      placed = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        store_write[i * DEPTH + k] = port_entry[i] & ~store_live[i * DEPTH + k] & ~placed;
        placed = placed | ~store_live[i * DEPTH + k];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_store
    logic             gated_clk;
    logic [HIT_W-1:0] hit;

    hitbuf_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write[e]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hit <= port_hit[e / DEPTH];
    end

    assign store_hit[e] = hit;
  end

  // ages of stored entries; entries written together keep port order
  always_ff @(posedge clk) begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (store_write[b]) begin
          store_age[pair_index(a, b)] <= 1'b1;
        end else if (store_write[a]) begin
          store_age[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // bank search: each bank takes its oldest entry; stored entries are older
  // than port entries, and port entries of one cycle go in port order
  logic [BANKS-1:0][ENTRIES-1:0]  store_candidate;
  logic [BANKS-1:0][ENTRIES-1:0]  store_pick;
  logic [BANKS-1:0][PORTS-1:0]    port_candidate;
  logic [BANKS-1:0][PORTS-1:0]    port_pick;
  logic [BANKS-1:0]               store_any;
  logic [BANKS-1:0]               bank_has;
  logic [BANKS-1:0][WORD_W-1:0]   bank_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic earlier;

      for (int e = 0; e < ENTRIES; e++) begin
        store_candidate[b][e] = store_live[e] & (store_hit[e][BANK_MSB:BANK_LSB] == 2'(b));
      end

      for (int e = 0; e < ENTRIES; e++) begin
        store_pick[b][e] = store_candidate[b][e];
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e && store_candidate[b][f] && is_older(store_age, f, e)) begin
            store_pick[b][e] = 1'b0;
          end
        end
      end

      store_any[b] = |store_candidate[b];
      earlier = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        port_candidate[b][i] = port_entry[i] & (port_hit[i][BANK_MSB:BANK_LSB] == 2'(b));
        port_pick[b][i] = port_candidate[b][i] & ~store_any[b] & ~earlier;
        earlier = earlier | port_candidate[b][i];
      end

      bank_has[b] = store_any[b] | earlier;

      bank_word[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_word[b] = bank_word[b] | ({WORD_W{store_pick[b][e]}} & store_hit[e][WORD_W-1:0]);
      end
      for (int i = 0; i < PORTS; i++) begin
        bank_word[b] = bank_word[b] | ({WORD_W{port_pick[b][i]}} & port_hit[i][WORD_W-1:0]);
      end

    end
  end

  // a bank's word loads when it is empty or the bank takes it
  logic [BANKS-1:0] bank_load;
  logic [BANKS-1:0] bank_take;

  assign bank_load = ~xb_valid | xb_ready;
  assign bank_take = bank_has & bank_load;

  // an entry is gone once the bank that picks it, from the store or straight
  // from the port, loads its word. The late xb_ready comes last. The gone flags
  // read a copy of each word's valid flag, so that xb_ready drives two small
  // groups of loads rather than one large one, and they have no reset, since
  // they count only while the entry is valid.
  logic [BANKS-1:0]              word_held;
  logic [BANKS-1:0]              gone_load;
  logic [BANKS-1:0][ENTRIES-1:0] store_leaving;
  logic [ENTRIES-1:0]            gone_next;

  assign gone_load = ~word_held | xb_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      gone_next[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        store_leaving[b][e] = store_pick[b][e] | (store_write[e] & port_pick[b][e / DEPTH]);
        gone_next[e] = gone_next[e] | (store_leaving[b][e] & gone_load[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= store_live | store_write;
    end
  end

  always_ff @(posedge clk) begin
    store_gone <= gone_next;
  end

  // candidates per bank, kept as a count of stored entries so that the end
  // queue's fence needs no count over every entry
  logic [BANKS-1:0][COUNT_W-1:0]  store_count;
  logic [BANKS-1:0][COUNT_W-1:0]  bank_waiting;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_waiting[b] = store_count[b];
      for (int i = 0; i < PORTS; i++) begin
        bank_waiting[b] = bank_waiting[b] + COUNT_W'(port_candidate[b][i]);
      end
    end
  end

  // both next counts are formed ahead from the count and the port entries
  // alone, and the bank's take picks one: a word that loads takes exactly one
  // candidate when the bank has one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [COUNT_W-1:0] port_less;
        logic [COUNT_W-1:0] fewer;
        port_less = '1;
        for (int i = 0; i < PORTS; i++) begin
          port_less = port_less + COUNT_W'(port_candidate[b][i]);
        end
        fewer = store_count[b] + port_less;
        if (bank_take[b]) begin
          store_count[b] <= fewer;
        end else begin
          store_count[b] <= bank_waiting[b];
        end
      end
    end
  end

  // cand_ready: room for the entries now held, the one at the port and one
  // more, counting none of this cycle's sends
  logic [PORTS-1:0] ready_next;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      logic [2:0] used;
      used = 3'(port_entry[i]);
      for (int k = 0; k < DEPTH; k++) begin
        used = used + 3'(store_live[i * DEPTH + k]);
      end
      ready_next[i] = (used + 3'(cand_ready[i]) + 3'd1) <= 3'(DEPTH);
    end
  end

  // port_rst_n is the reset port itself; each port keeps its own copy of it,
  // so the reset reaches each ready flop in one gate
  logic [PORTS-1:0] port_rst_q;

  always_ff @(posedge clk) begin
    port_rst_q <= {PORTS{port_rst_n}};
  end

  always_ff @(posedge clk) begin
    cand_ready <= ready_next & port_rst_q & {PORTS{port_rst_n}};
  end

  // ends, fenced behind the candidates accepted up to their own cycle
  logic [BANKS-1:0]              end_pending;
  logic [BANKS-1:0][SLOT_W-1:0]  end_slot;
  logic [BANKS-1:0]              end_go;

  hitbuf_end_queue #(
    .COUNT_W (COUNT_W)
  ) u_end_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .ray_end_valid (ray_end_valid),
    .ray_end_ready (ray_end_ready),
    .ray_end_id    (ray_end_id),
    .bank_waiting  (bank_waiting),
    .bank_take     (bank_take),
    .end_pending   (end_pending),
    .end_slot      (end_slot),
    .end_go        (end_go)
  );

  assign end_go = end_pending & bank_load;

  // begins go straight into the word: a new one, or the held one, whose begin
  // field the allocator keeps free
  logic [BANKS-1:0] beg_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      beg_here[b] = beg_valid & (beg_id[ID_BANK_MSB:ID_BANK_LSB] == 2'(b));
    end
  end

  // command word flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= '0;
      word_held <= '0;
      xb_cand <= '0;
      xb_beg <= '0;
      xb_end <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_load[b]) begin
          xb_valid[b] <= bank_has[b] | beg_here[b] | end_pending[b];
          word_held[b] <= bank_has[b] | beg_here[b] | end_pending[b];
          xb_cand[b] <= bank_has[b];
          xb_beg[b] <= beg_here[b];
          xb_end[b] <= end_pending[b];
        end else if (beg_here[b]) begin
          xb_beg[b] <= 1'b1;
        end
      end
    end
  end

  // command word fields
  for (genvar b = 0; b < BANKS; b++) begin : g_word
    logic              gated_clk;
    logic              end_clk;
    logic [SLOT_W-1:0] cand_slot;
    logic [REC_W-1:0]  cand_rec;
    logic [SLOT_W-1:0] beg_slot;
    logic [T_W-1:0]    beg_tmax_word;
    logic [SLOT_W-1:0] end_slot_word;

    hitbuf_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_take[b]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      cand_slot <= bank_word[b][WORD_W-1:REC_W];
      cand_rec <= bank_word[b][REC_W-1:0];
    end

    always_ff @(posedge clk) begin
      if (beg_here[b]) begin
        beg_slot <= beg_id[SLOT_W-1:0];
        beg_tmax_word <= beg_tmax;
      end
    end

    // the late end_go reaches one gate rather than a load per bit
    hitbuf_clock_gate u_end_gate (
      .clk       (clk),
      .enable    (end_go[b]),
      .scan_en   (scan_en),
      .gated_clk (end_clk)
    );

    always_ff @(posedge end_clk) begin
      end_slot_word <= end_slot[b];
    end

    assign xb_cand_slot[b] = cand_slot;
    assign xb_cand_rec[b] = cand_rec;
    assign xb_beg_slot[b] = beg_slot;
    assign xb_beg_tmax[b] = beg_tmax_word;
    assign xb_end_slot[b] = end_slot_word;
  end

  assign beg_held = xb_beg;

  // candidate handshakes
  always_comb begin
    cand_count = '0;
    for (int i = 0; i < PORTS; i++) begin
      cand_count = cand_count + 3'(port_entry[i]);
    end
  end

endmodule
