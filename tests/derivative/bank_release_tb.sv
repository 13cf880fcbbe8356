`timescale 1ns / 1ps

// Slot release, finish order and held returns, and kind 3 on a valid tag, at
// the bank's ports. Returns are held and let out at random while rays keep
// finishing, so several slots wait for release at once. A slot's k-th release
// must follow the return of its ray k-1, whose half ray k+1 takes, and every
// ray's slot is released exactly once, also while every other slot releases
// beside a slot that waits. With the return path full, rays that
// are ready together finish from the slot after the last one up, then from
// the lowest, which is tried at every slot. An accept that is a ray's last work after its end is in its
// return.
module bank_release_tb;
  import hitbuf_pkg::*;

  localparam int WATCHDOG_CYCLES = 80000;
  localparam logic [T_W-1:0] T_MAX = 32'h4180_0000;
  localparam logic [T_W-1:0] T_HIT = 32'h4000_0000;
  localparam logic [T_W-1:0] T_LATER = 32'h4040_0000;

  real period_ns;
  int unsigned seed;
  logic clk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_n = 1'b0;

  logic                 xb_valid = 1'b0;
  logic                 xb_ready;
  logic                 xb_cand = 1'b0;
  logic [SLOT_W-1:0]    xb_cand_slot = '0;
  logic [REC_W-1:0]     xb_cand_rec = '0;
  logic                 xb_beg = 1'b0;
  logic [SLOT_W-1:0]    xb_beg_slot = '0;
  logic [T_W-1:0]       xb_beg_tmax = '0;
  logic                 xb_end = 1'b0;
  logic [SLOT_W-1:0]    xb_end_slot = '0;
  logic                 du_valid;
  logic [SLOT_W-1:0]    du_slot;
  logic [T_W-1:0]       du_t;
  logic                 du_end;
  logic                 ahq_valid;
  logic [SLOT_W-1:0]    ahq_slot;
  logic [CSLOT_W-1:0]   ahq_cslot;
  logic [REC_W-1:0]     ahq_rec;
  logic                 ahs_valid = 1'b0;
  logic [SLOT_W-1:0]    ahs_slot = '0;
  logic [CSLOT_W-1:0]   ahs_cslot = '0;
  logic [1:0]           ahs_kind = '0;
  logic [T_W-1:0]       ahs_t = '0;
  logic                 ret_valid;
  logic                 ret_ready = 1'b0;
  logic [SLOT_W-1:0]    ret_slot;
  logic [REC_W-1:0]     ret_rec;
  logic                 st_free_valid;
  logic [SLOT_W-1:0]    st_free_slot;
  logic                 st_ev_commit;
  logic                 st_ev_cull;
  logic                 st_ev_perr;
  logic [3:0]           st_perr_code;
  logic [SLOT_W-1:0]    st_perr_slot;
  logic [SCAN_BANK-1:0] scan_out;

  hitbuf_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .du_valid      (du_valid),
    .du_slot       (du_slot),
    .du_t          (du_t),
    .du_end        (du_end),
    .ahq_valid     (ahq_valid),
    .ahq_ready     (1'b1),
    .ahq_slot      (ahq_slot),
    .ahq_cslot     (ahq_cslot),
    .ahq_rec       (ahq_rec),
    .ahs_valid     (ahs_valid),
    .ahs_slot      (ahs_slot),
    .ahs_cslot     (ahs_cslot),
    .ahs_kind      (ahs_kind),
    .ahs_t         (ahs_t),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_slot      (ret_slot),
    .ret_rec       (ret_rec),
    .st_free_valid (st_free_valid),
    .st_free_slot  (st_free_slot),
    .st_ev_commit  (st_ev_commit),
    .st_ev_cull    (st_ev_cull),
    .st_ev_perr    (st_ev_perr),
    .st_perr_code  (st_perr_code),
    .st_perr_slot  (st_perr_slot),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $display("error: cycle %0d: %s", cycle, message);
    end
  endfunction

  // per slot: rays ended, returns transferred, free reports; a slot is free
  // for the bench's next begin once its last ray's release has been reported
  int  ended [RAYS_PER_BANK];
  int  returned [RAYS_PER_BANK];
  int  freed [RAYS_PER_BANK];
  bit  free [RAYS_PER_BANK];
  int  updates = 0;
  int  end_updates = 0;
  int  requests = 0;
  int  most_waiting = 0;
  logic [SLOT_W-1:0]  request_slot;
  logic [CSLOT_W-1:0] request_cslot;
  logic [T_W-1:0]     request_t;
  int  ret_ready_percent = 0;
  int  return_order [$];
  logic [REC_W-1:0] last_return;

  // Release rule: the k-th release of a slot needs the return of its ray k-1,
  // which used the half that ray k+1 takes, to have left.
  always @(posedge clk) begin
    int slot;
    int waiting;
    cycle <= cycle + 1;
    if (rst_n) begin
      if (ret_valid && ret_ready) begin
        returned[ret_slot]++;
        return_order.push_back(int'(ret_slot));
        last_return = ret_rec;
      end
      if (st_free_valid) begin
        slot = st_free_slot;
        if (freed[slot] >= ended[slot]) begin
          fail($sformatf("slot %0d released %0d times for %0d rays ended", slot, freed[slot] + 1, ended[slot]));
        end else if (returned[slot] < freed[slot]) begin
          fail($sformatf("slot %0d released for its ray %0d while the return of ray %0d is held",
                         slot, freed[slot] + 1, freed[slot]));
        end
        freed[slot]++;
        free[slot] = 1'b1;
      end
      if (du_valid) begin
        updates++;
        if (du_end) end_updates++;
      end
      if (ahq_valid) begin
        requests++;
        request_slot = ahq_slot;
        request_cslot = ahq_cslot;
        request_t = ahq_rec[HIT_T_MSB:HIT_T_LSB];
      end
      waiting = 0;
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        if (ended[s] > freed[s]) waiting++;
      end
      if (waiting > most_waiting) most_waiting = waiting;
    end
  end

  always @(negedge clk) begin
    ret_ready = $urandom_range(0, 99) < ret_ready_percent;
  end

  // one command word, held until the bank takes it; inputs change at the
  // falling edge, and xb_ready is steady there
  task automatic send(input bit cand, input int cand_slot, input logic [REC_W-1:0] rec, input bit beg,
                      input int beg_slot, input bit end_word, input int end_slot);
    bit taken;
    xb_valid = 1'b1;
    xb_cand = cand;
    xb_cand_slot = SLOT_W'(cand_slot);
    xb_cand_rec = rec;
    xb_beg = beg;
    xb_beg_slot = SLOT_W'(beg_slot);
    xb_beg_tmax = T_MAX;
    xb_end = end_word;
    xb_end_slot = SLOT_W'(end_slot);
    taken = 1'b0;
    while (!taken) begin
      taken = xb_ready;
      @(negedge clk);
    end
    xb_valid = 1'b0;
    xb_cand = 1'b0;
    xb_beg = 1'b0;
    xb_end = 1'b0;
  endtask

  function automatic logic [REC_W-1:0] record(input bit opaque, input logic [T_W-1:0] t);
    logic [REC_W-1:0] rec;
    rec = {$urandom(), $urandom(), $urandom(), $urandom()};
    rec[HIT_OPAQUE] = opaque;
    rec[HIT_T_MSB:HIT_T_LSB] = t;
    return rec;
  endfunction

  // a ray on a free slot: its begin, a hit or none, and its end
  task automatic ray(input int slot, input bit hit);
    free[slot] = 1'b0;
    send(1'b0, 0, '0, 1'b1, slot, 1'b0, 0);
    if (hit) begin
      send(1'b1, slot, record(1'b1, T_HIT), 1'b0, 0, 1'b0, 0);
    end
    send(1'b0, 0, '0, 1'b0, 0, 1'b1, slot);
    ended[slot]++;
  endtask

  task automatic wait_free(input int slot);
    int waited = 0;
    while (!free[slot] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!free[slot]) fail($sformatf("slot %0d not released within 200 cycles", slot));
  endtask

  // Slot X's second ray finishes behind its first ray's held return, so X
  // waits for release while the slots OTHERS take a ray each and release.
  // X is released once the return has left, and not before.
  task automatic release_beside(input int x, input int others [$]);
    ret_ready_percent = 0;
    ray(x, 1'b1);
    wait_free(x);
    ray(x, 1'b0);
    repeat (4) @(negedge clk);
    foreach (others[i]) begin
      ray(others[i], 1'b0);
    end
    foreach (others[i]) begin
      wait_free(others[i]);
    end
    drain();
    if (!free[x]) fail($sformatf("slot %0d not released after its held return left", x));
  endtask

  // One finish decision with the held return path full. Seven rays fill it,
  // the last on slot LAST, which sets the slot after the last to finish to
  // LAST + 1; then slots A and B wait ready together, B's end sent first.
  // The returns must come in that order, then A, then B.
  task automatic finish_case(input int last, input int a, input int b);
    int fill [$];
    int expected [$];
    int slot;
    ret_ready_percent = 0;
    return_order.delete();
    slot = 0;
    while (fill.size() < 6) begin
      if (slot != last && slot != a && slot != b) fill.push_back(slot);
      slot++;
    end
    fill.push_back(last);
    foreach (fill[i]) begin
      ray(fill[i], 1'b0);
      repeat (3) @(negedge clk);
    end
    if (b == last) wait_free(b);
    ray(b, 1'b0);
    ray(a, 1'b0);
    repeat (6) @(negedge clk);
    drain();
    expected = fill;
    expected.push_back(a);
    expected.push_back(b);
    if (return_order != expected) begin
      fail($sformatf("finish order %p after slot %0d, expected %p", return_order, last, expected));
    end
  endtask

  // rays on every slot that is free, in random order, for COUNT cycles
  task automatic rays_while_free(input int count);
    int start;
    int slot;
    start = cycle;
    while (cycle - start < count) begin
      slot = $urandom_range(0, RAYS_PER_BANK - 1);
      if (free[slot]) begin
        ray(slot, $urandom_range(0, 1) != 0);
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    ret_ready_percent = 100;
    while (waited < 4000) begin
      bit busy;
      busy = 1'b0;
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        if (freed[s] < ended[s] || returned[s] < ended[s]) busy = 1'b1;
      end
      if (!busy) break;
      @(negedge clk);
      waited++;
    end
    if (waited == 4000) begin
      for (int s = 0; s < RAYS_PER_BANK; s++) begin
        if (freed[s] != ended[s] || returned[s] != ended[s]) begin
          fail($sformatf("slot %0d: %0d rays ended, %0d returned, %0d released", s, ended[s], returned[s], freed[s]));
        end
      end
    end
  endtask

  initial begin
    int slot;
    period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      ended[s] = 0;
      returned[s] = 0;
      freed[s] = 0;
      free[s] = 1'b1;
    end
    clocks_on = 1'b1;
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // every slot waits for release behind its first ray's held return while
    // every other slot releases beside it, five at a time
    for (int x = 0; x < RAYS_PER_BANK; x++) begin
      int others [$];
      for (int other = 0; other < RAYS_PER_BANK; other++) begin
        if (other != x) others.push_back(other);
        if (others.size() == 5 || (other == RAYS_PER_BANK - 1 && others.size() > 0)) begin
          release_beside(x, others);
          others.delete();
        end
      end
    end

    // every slot's first ray finishes and frees its slot, and the second ray
    // of a slot may not release it while the first's return waits
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      ray(s, 1'b1);
    end
    rays_while_free(300);

    // returns trickle out while rays keep finishing, so that releases pile up
    ret_ready_percent = 30;
    rays_while_free(1500);
    ret_ready_percent = 80;
    rays_while_free(1500);
    drain();

    // finish order, at every slot: slot a is at or above the slot after the
    // last one to finish and b below it, or b is the one just finished
    for (int x = 0; x <= 30; x++) begin
      finish_case(x, (x <= 29) ? x + 2 : 31, x);
    end
    for (int x = 1; x <= 31; x++) begin
      finish_case(x - 1, x, (x >= 2) ? 0 : x - 1);
    end

    // an accept as a ray's last work after its end: the ray returns its record
    slot = 7;
    requests = 0;
    free[slot] = 1'b0;
    send(1'b0, 0, '0, 1'b1, slot, 1'b0, 0);
    send(1'b1, slot, record(1'b0, T_HIT), 1'b0, 0, 1'b0, 0);
    send(1'b0, 0, '0, 1'b0, 0, 1'b1, slot);
    ended[slot]++;
    repeat (16) @(negedge clk);
    if (requests != 1) fail($sformatf("any-hit candidate before the end: %0d requests", requests));
    if (returned[slot] != ended[slot] - 1) fail("a ray with a request outstanding returned");
    ahs_valid = 1'b1;
    ahs_slot = request_slot;
    ahs_cslot = request_cslot;
    ahs_kind = KIND_ACCEPT;
    ahs_t = request_t;
    @(negedge clk);
    ahs_valid = 1'b0;
    drain();
    if (last_return[HIT_OPAQUE] !== 1'b1 || last_return[HIT_T_MSB:HIT_T_LSB] !== T_HIT) begin
      fail($sformatf("return after a late accept: %h", last_return));
    end

    // kind 3 on a valid tag is taken as an ignore: no update, no end of the
    // search, and a later closer hit commits
    slot = 5;
    updates = 0;
    end_updates = 0;
    requests = 0;
    free[slot] = 1'b0;
    send(1'b0, 0, '0, 1'b1, slot, 1'b0, 0);
    send(1'b1, slot, record(1'b0, T_HIT), 1'b0, 0, 1'b0, 0);
    repeat (16) @(negedge clk);
    if (requests != 1) fail($sformatf("any-hit candidate: %0d requests", requests));
    ahs_valid = 1'b1;
    ahs_slot = request_slot;
    ahs_cslot = request_cslot;
    ahs_kind = KIND_ERROR;
    ahs_t = request_t;
    @(negedge clk);
    ahs_valid = 1'b0;
    repeat (16) @(negedge clk);
    if (updates != 0) fail($sformatf("kind 3 on a valid tag: %0d updates, %0d with end", updates, end_updates));
    send(1'b1, slot, record(1'b1, T_LATER), 1'b0, 0, 1'b0, 0);
    repeat (16) @(negedge clk);
    if (updates != 1 || end_updates != 0) begin
      fail($sformatf("a hit after kind 3: %0d updates, %0d with end", updates, end_updates));
    end
    send(1'b0, 0, '0, 1'b0, 0, 1'b1, slot);
    ended[slot]++;
    drain();

    // every slot takes a ray again
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      if (!free[s]) fail($sformatf("slot %0d was never released", s));
    end
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      if (free[s]) ray(s, 1'b0);
    end
    drain();

    $display("cycles %0d, rays %0d, most slots awaiting release at once %0d",
             cycle, ended.sum(), most_waiting);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (clocks_on);
    #(period_ns * WATCHDOG_CYCLES);
    $display("error: watchdog, the run did not finish within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
