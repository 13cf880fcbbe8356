`timescale 1ns / 1ps

// Begins from an empty unit with no other traffic, at every steady spacing of
// 1 to 8 cycles from 8 start cycles after reset, and at random gaps. Each
// begin must go to the bank after the previous begin's, so that 40 begins
// give each bank exactly 10, and at spacing 1 one begin is taken in every
// cycle. A run at random gaps and one at spacing 1 go on until no ID is
// offered, and every bank must then hold RAYS_PER_BANK rays. After the second,
// rays of two banks end and return, and new begins at a spacing of 4 must skip
// the full banks: each goes to the first bank after the previous begin's that
// has a free slot. Last, bank 0 is held behind a fifth non-opaque candidate of
// one ray, with the sixth in stage R and the seventh in its command word, which
// then takes a begin: later begins must skip bank 0 until the shader answers,
// and every ray begun must return.
module begin_spread_tb;
  import hitbuf_pkg::*;

  localparam int BEGINS = 40;
  localparam int SPACINGS = 8;
  localparam int STARTS = 8;
  localparam int RANDOM_TRIALS = 16;
  localparam int FULL_IDLE_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [T_W-1:0] T_MAX = 32'h7f00_0000;

  real period_ns;
  int unsigned seed;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle;
  int failures;

  // traversal side
  logic [3:0]           cand_valid = '0;
  logic [HIT_W-1:0]     cand0_hit = '0;
  logic [3:0]           cand_ready;
  logic                 ray_beg_valid = 1'b0;
  logic                 ray_end_valid = 1'b0;
  logic [ID_W-1:0]      ray_end_id = '0;
  logic                 ray_beg_ready;
  logic [ID_W-1:0]      ray_beg_id;
  logic                 ray_end_ready;
  logic [BANKS-1:0]     dupd_valid;
  logic [BANKS-1:0][ID_W-1:0] dupd_id;
  logic [BANKS-1:0][T_W-1:0]  dupd_t;
  logic [BANKS-1:0]     dupd_end;

  // shader side, register port and scan
  logic                 ah_req_valid;
  logic [AH_REQ_W-1:0]  ah_req_data;
  logic                 ah_rsp_ready;
  logic                 ah_rsp_valid = 1'b0;
  logic [TAG_W-1:0]     ah_rsp_tag = '0;
  logic                 ret_valid;
  logic [HIT_W-1:0]     ret_data;
  logic                 rp_ack;
  logic [31:0]          rp_rdata;
  logic [SCAN_ALL-1:0]  scan_out;

  hitbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cand0_valid   (cand_valid[0]),
    .cand0_ready   (cand_ready[0]),
    .cand0_hit     (cand0_hit),
    .cand1_valid   (cand_valid[1]),
    .cand1_ready   (cand_ready[1]),
    .cand1_hit     ('0),
    .cand2_valid   (cand_valid[2]),
    .cand2_ready   (cand_ready[2]),
    .cand2_hit     ('0),
    .cand3_valid   (cand_valid[3]),
    .cand3_ready   (cand_ready[3]),
    .cand3_hit     ('0),
    .ray_beg_valid (ray_beg_valid),
    .ray_beg_ready (ray_beg_ready),
    .ray_beg_tmax  (T_MAX),
    .ray_beg_id    (ray_beg_id),
    .ray_end_valid (ray_end_valid),
    .ray_end_ready (ray_end_ready),
    .ray_end_id    (ray_end_id),
    .dupd0_valid   (dupd_valid[0]),
    .dupd0_id      (dupd_id[0]),
    .dupd0_t       (dupd_t[0]),
    .dupd0_end     (dupd_end[0]),
    .dupd1_valid   (dupd_valid[1]),
    .dupd1_id      (dupd_id[1]),
    .dupd1_t       (dupd_t[1]),
    .dupd1_end     (dupd_end[1]),
    .dupd2_valid   (dupd_valid[2]),
    .dupd2_id      (dupd_id[2]),
    .dupd2_t       (dupd_t[2]),
    .dupd2_end     (dupd_end[2]),
    .dupd3_valid   (dupd_valid[3]),
    .dupd3_id      (dupd_id[3]),
    .dupd3_t       (dupd_t[3]),
    .dupd3_end     (dupd_end[3]),
    .ah_req_valid  (ah_req_valid),
    .ah_req_ready  (1'b1),
    .ah_req_data   (ah_req_data),
    .ah_rsp_valid  (ah_rsp_valid),
    .ah_rsp_ready  (ah_rsp_ready),
    .ah_rsp_tag    (ah_rsp_tag),
    .ah_rsp_kind   ('0),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b1),
    .ret_data      (ret_data),
    .rp_req        (1'b0),
    .rp_we         (1'b0),
    .rp_addr       ('0),
    .rp_wdata      ('0),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 reg_clk = ~reg_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // rst_n low for the specification's 40 ns and 8 cycles more, then wait for
  // the first offer
  task automatic reset_unit();
    int cycles;
    @(negedge clk);
    ray_beg_valid = 1'b0;
    rst_n = 1'b0;
    cycles = $rtoi(40.0 / period_ns) + 9;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    while (!ray_beg_ready) @(negedge clk);
  endtask

  // one trial: begins raised every `spacing` cycles (0 for random gaps of 1
  // to 8), after `start` idle cycles, each held until it is taken; stops at
  // `begins` begins, or once no ID has been offered for FULL_IDLE_CYCLES
  task automatic run_trial(string name, int spacing, int start, int begins, output int counts[BANKS],
                           output int taken);
    int next_raise;
    int gap;
    int idle_cycles;
    int last_bank;
    int last_cycle;
    bit used[int];
    counts = '{default: 0};
    taken = 0;
    last_bank = -1;
    last_cycle = -1;
    idle_cycles = 0;
    reset_unit();
    next_raise = start;
    for (int c = 0; taken < begins && idle_cycles < FULL_IDLE_CYCLES; c++) begin
      bit offered;
      logic [ID_W-1:0] offered_id;
      if (!ray_beg_valid && c >= next_raise && taken < begins) ray_beg_valid = 1'b1;
      offered = ray_beg_valid && ray_beg_ready;
      offered_id = ray_beg_id;
      idle_cycles = ray_beg_ready ? 0 : idle_cycles + 1;
      @(negedge clk);

      // the edge just passed took the begin
      if (offered) begin
        int bank;
        bank = int'(offered_id[ID_BANK_MSB:ID_BANK_LSB]);
        if (used.exists(int'(offered_id))) fail($sformatf("%s: ID %02h given twice", name, offered_id));
        used[int'(offered_id)] = 1'b1;
        if (int'(offered_id[SLOT_W-1:0]) >= RAYS_PER_BANK) begin
          fail($sformatf("%s: ID %02h is out of range", name, offered_id));
        end
        if (last_bank >= 0 && bank != (last_bank + 1) % BANKS && counts[(last_bank + 1) % BANKS] < RAYS_PER_BANK) begin
          fail($sformatf("%s: begin %0d went to bank %0d after bank %0d", name, taken, bank, last_bank));
        end
        if (spacing == 1 && last_cycle >= 0 && c != last_cycle + 1 && taken < BANKS * RAYS_PER_BANK) begin
          fail($sformatf("%s: begin %0d came %0d cycles after the one before", name, taken, c - last_cycle));
        end
        counts[bank]++;
        last_bank = bank;
        last_cycle = c;
        taken++;
        gap = spacing > 0 ? spacing : 1 + $urandom_range(7);
        next_raise = c + gap;
        ray_beg_valid = 1'b0;
      end
    end
    ray_beg_valid = 1'b0;
  endtask

  // end one ray, held until it is taken
  task automatic end_ray(logic [ID_W-1:0] id);
    bit taken;
    ray_end_id = id;
    ray_end_valid = 1'b1;
    do begin
      taken = ray_end_ready;
      @(negedge clk);
    end while (!taken);
    ray_end_valid = 1'b0;
  endtask

  // On the full unit that the last trial left, rays of banks 1 and 3 end and
  // their returns leave. Begins at a spacing of 4, past the cycles in which a
  // bank that took a begin is skipped, must then go to banks 1 and 3 in turn
  // and to no full bank, until no ID is offered.
  task automatic refill_after_ends();
    localparam int ENDED_BANK_1 = 3;
    localparam int ENDED_BANK_3 = 2;
    int free_slots[BANKS];
    int returns;
    int last_bank;
    int taken;
    int idle_cycles;
    free_slots = '{default: 0};
    returns = 0;
    for (int k = 0; k < ENDED_BANK_1; k++) end_ray({2'd1, SLOT_W'(k)});
    for (int k = 0; k < ENDED_BANK_3; k++) end_ray({2'd3, SLOT_W'(k)});
    for (int c = 0; c < 400; c++) begin
      if (ret_valid) returns++;
      @(negedge clk);
    end
    if (returns != ENDED_BANK_1 + ENDED_BANK_3) begin
      fail($sformatf("refill: %0d returns after %0d ends", returns, ENDED_BANK_1 + ENDED_BANK_3));
    end
    free_slots[1] = ENDED_BANK_1;
    free_slots[3] = ENDED_BANK_3;

    // the last begin of the full run went to bank 3 or earlier; the first
    // refill begin is judged from the bank it takes
    last_bank = -1;
    taken = 0;
    idle_cycles = 0;
    while (idle_cycles < FULL_IDLE_CYCLES) begin
      if (ray_beg_ready) begin
        int bank;
        int expected;
        ray_beg_valid = 1'b1;
        bank = int'(ray_beg_id[ID_BANK_MSB:ID_BANK_LSB]);
        @(negedge clk);
        ray_beg_valid = 1'b0;
        if (free_slots[bank] == 0) fail($sformatf("refill: begin %0d went to bank %0d, which is full", taken, bank));
        if (last_bank >= 0) begin
          expected = last_bank;
          for (int step = 1; step <= BANKS; step++) begin
            if (free_slots[(last_bank + step) % BANKS] > 0) begin
              expected = (last_bank + step) % BANKS;
              break;
            end
          end
          if (bank != expected) begin
            fail($sformatf("refill: begin %0d went to bank %0d after bank %0d, not to bank %0d", taken, bank,
                           last_bank, expected));
          end
        end
        if (free_slots[bank] > 0) free_slots[bank]--;
        last_bank = bank;
        taken++;
        idle_cycles = 0;
        repeat (3) @(negedge clk);
      end else begin
        idle_cycles++;
        @(negedge clk);
      end
    end
    if (taken != ENDED_BANK_1 + ENDED_BANK_3) fail($sformatf("refill: %0d begins taken into %0d free slots", taken,
                                                            ENDED_BANK_1 + ENDED_BANK_3));
    $display("refill: %0d begins into the free slots of banks 1 and 3, full banks skipped", taken);
  endtask

  // The shader takes every request, and the tags are kept for the answers.
  logic [TAG_W-1:0] request_tags[$];

  always @(posedge clk) begin
    if (ah_req_valid) request_tags.push_back(ah_req_data[AH_REQ_W-1:HIT_W]);
  end

  // one candidate on port 0, held until it is taken
  task automatic send_candidate(logic [ID_W-1:0] id, logic [T_W-1:0] t);
    bit taken;
    cand0_hit = '0;
    cand0_hit[HIT_ID_MSB:HIT_ID_LSB] = id;
    cand0_hit[HIT_T_MSB:HIT_T_LSB] = t;
    cand_valid[0] = 1'b1;
    do begin
      taken = cand_ready[0];
      @(negedge clk);
    end while (!taken);
    cand_valid[0] = 1'b0;
  endtask

  // one begin at the next offer; returns its ID
  task automatic begin_ray(output logic [ID_W-1:0] id);
    while (!ray_beg_ready) @(negedge clk);
    id = ray_beg_id;
    ray_beg_valid = 1'b1;
    @(negedge clk);
    ray_beg_valid = 1'b0;
  endtask

  // Bank 0 is held by a fifth non-opaque candidate of its ray while the four
  // before it wait for the shader; the sixth waits in stage R and the seventh
  // in the command word. The next begin into bank 0 joins that word, and
  // begins at a spacing of 4 must then go to banks 1, 2 and 3 in turn. Once
  // the shader answers, every ray begun ends and returns.
  localparam int HELD_BEGINS = 12;
  localparam int HELD_CANDIDATES = 7;

  task automatic skip_held_bank();
    logic [ID_W-1:0] held_ray;
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] begun[$];
    int bank;
    int last_bank;
    bit word_holds_begin;
    int returns;
    reset_unit();
    request_tags.delete();
    begin_ray(held_ray);
    if (held_ray[ID_BANK_MSB:ID_BANK_LSB] != 2'd0) fail($sformatf("held bank: first begin after reset has ID %02h", held_ray));
    begun.push_back(held_ray);
    repeat (3) @(negedge clk);
    for (int k = 0; k < HELD_CANDIDATES; k++) send_candidate(held_ray, 32'h3f80_0000 - T_W'(k) * 32'h0010_0000);
    repeat (20) @(negedge clk);
    if (request_tags.size() != 4) fail($sformatf("held bank: %0d requests before the fifth candidate", request_tags.size()));

    // begins while bank 0 is held
    last_bank = 0;
    word_holds_begin = 1'b0;
    for (int k = 0; k < HELD_BEGINS; k++) begin
      int expected;
      begin_ray(id);
      begun.push_back(id);
      bank = int'(id[ID_BANK_MSB:ID_BANK_LSB]);
      expected = (last_bank + 1) % BANKS;
      if (expected == 0 && word_holds_begin) expected = 1;
      if (bank != expected) begin
        fail($sformatf("held bank: begin %0d went to bank %0d after bank %0d, not to bank %0d", k, bank, last_bank,
                       expected));
      end
      if (bank == 0) word_holds_begin = 1'b1;
      last_bank = bank;
      repeat (3) @(negedge clk);
    end
    if (!word_holds_begin) fail("held bank: no begin reached bank 0's command word");

    // the shader ignores the four requests, and the candidates behind them go
    // out and are ignored too
    for (int k = 0; k < HELD_CANDIDATES; k++) begin
      while (request_tags.size() == 0) @(negedge clk);
      ah_rsp_tag = request_tags.pop_front();
      ah_rsp_valid = 1'b1;
      @(negedge clk);
      ah_rsp_valid = 1'b0;
    end

    // every ray begun ends and returns
    returns = 0;
    fork
      begin
        for (int c = 0; c < 2000; c++) begin
          @(negedge clk);
          if (ret_valid) returns++;
        end
      end
      begin
        foreach (begun[k]) end_ray(begun[k]);
      end
    join
    if (returns != begun.size()) fail($sformatf("held bank: %0d returns of %0d rays begun", returns, begun.size()));
    $display("held bank: %0d begins skipped bank 0 while its word held one, %0d returns", HELD_BEGINS, returns);
  endtask

  // each bank's share of a trial of BEGINS begins
  task automatic check_shares(string name, int counts[BANKS], int taken);
    if (taken != BEGINS) fail($sformatf("%s: %0d of %0d begins taken", name, taken, BEGINS));
    for (int b = 0; b < BANKS; b++) begin
      if (counts[b] != BEGINS / BANKS) begin
        fail($sformatf("%s: banks got %0d/%0d/%0d/%0d", name, counts[0], counts[1], counts[2], counts[3]));
        break;
      end
    end
  endtask

  initial begin
    int counts[BANKS];
    int taken;
    string name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    failures = 0;
    fork
      begin
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none

    // steady spacing from every start cycle
    for (int spacing = 1; spacing <= SPACINGS; spacing++) begin
      for (int start = 0; start < STARTS; start++) begin
        name = $sformatf("spacing %0d start %0d", spacing, start);
        run_trial(name, spacing, start, BEGINS, counts, taken);
        check_shares(name, counts, taken);
      end
      $display("spacing %0d: each bank 10 of 40 from %0d start cycles", spacing, STARTS);
    end

    // random gaps
    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
      name = $sformatf("random gaps, seed %0d trial %0d", seed, trial);
      run_trial(name, 0, $urandom_range(STARTS - 1), BEGINS, counts, taken);
      check_shares(name, counts, taken);
    end
    $display("random gaps: %0d trials", RANDOM_TRIALS);

    // a full unit: every slot below the limit taken, in equal shares
    for (int spacing = 0; spacing <= 1; spacing++) begin
      name = spacing == 0 ? "full at random gaps" : "full at spacing 1";
      run_trial(name, spacing, 0, BANKS * RAYS_PER_BANK + 1, counts, taken);
      if (taken != BANKS * RAYS_PER_BANK) fail($sformatf("%s: %0d begins taken", name, taken));
      for (int b = 0; b < BANKS; b++) begin
        if (counts[b] != RAYS_PER_BANK) fail($sformatf("%s: bank %0d got %0d", name, b, counts[b]));
      end
      $display("%s: %0d begins, %0d in each bank", name, taken, RAYS_PER_BANK);
    end

    refill_after_ends();
    skip_held_bank();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
