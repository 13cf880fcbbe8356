`timescale 1ns / 1ps

// Begins from an empty unit with no other traffic, at every steady spacing of
// 1 to 8 cycles from 8 start cycles after reset, and at random gaps. Each
// begin must go to the bank after the previous begin's, so that 40 begins
// give each bank exactly 10. A last run at spacing 1 and at random gaps goes
// on until no ID is offered, and every bank must then hold RAYS_PER_BANK rays.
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
  logic [3:0]           cand_ready;
  logic                 ray_beg_valid = 1'b0;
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
    .cand0_hit     ('0),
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
    .ray_end_valid (1'b0),
    .ray_end_ready (ray_end_ready),
    .ray_end_id    ('0),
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
    .ah_rsp_valid  (1'b0),
    .ah_rsp_ready  (ah_rsp_ready),
    .ah_rsp_tag    ('0),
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
    bit used[int];
    counts = '{default: 0};
    taken = 0;
    last_bank = -1;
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
        counts[bank]++;
        last_bank = bank;
        taken++;
        gap = spacing > 0 ? spacing : 1 + $urandom_range(7);
        next_raise = c + gap;
        ray_beg_valid = 1'b0;
      end
    end
    ray_beg_valid = 1'b0;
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

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
