`timescale 1ns / 1ps

// Traffic is random and its function unchecked, which the design's own bench
// does. No clock pin may pulse in reset or once every port has been idle for
// QUIET_AFTER cycles.
module bank_gate_tb;
  import hitbuf_pkg::*;

  localparam int QUIET_AFTER = 16;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_ENDED = 2;

  real period_ns;
  int unsigned seed;
  logic clk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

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
  logic                 ahq_ready = 1'b0;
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
    .ahq_ready     (ahq_ready),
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
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  bind fakeregfile_128x64 regfile_clock_probe u_clock_probe (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
  );

  // the bank's register files at 32 rays per bank
  bind fakeregfile_64x64 regfile_clock_probe u_clock_probe (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
  );

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // quiet: nothing valid at any port for QUIET_AFTER cycles, or in reset once
  // the flops have been cleared
  int cycle = 0;
  int idle_cycles = 0;
  int reset_cycles = 0;
  logic activity;

  always @(negedge clk) begin
    -> regfile_probe_pkg::check_now;
    #(period_ns / 4.0);
    activity = xb_valid || du_valid || ahq_valid || ahs_valid || ret_valid || st_free_valid || st_ev_commit
               || st_ev_cull || st_ev_perr;
    idle_cycles = activity ? 0 : idle_cycles + 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    regfile_probe_pkg::shift = scan_en;
    regfile_probe_pkg::quiet = rst_n ? (idle_cycles >= QUIET_AFTER && !scan_en) : (reset_cycles >= 2);
    -> regfile_probe_pkg::sample_now;
  end

  // traffic settings
  bit rays_on = 1'b0;
  bit ending = 1'b0;
  int ready_percent = 80;
  int respond_percent = 40;
  int burst_slot = -1;

  // rays, and the any-hit requests waiting for a response
  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic [CSLOT_W-1:0] cslot;
    logic [T_W-1:0]     t;
    int                 cycle;
  } request_t;

  int       slot_state [RAYS_PER_BANK];
  int       active_rays = 0;
  int       busy_slots = 0;
  request_t waiting [$];
  int       words = 0;
  int       requests = 0;
  int       returns = 0;

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  task automatic forget_rays();
    for (int slot = 0; slot < RAYS_PER_BANK; slot++) begin
      slot_state[slot] = SLOT_FREE;
    end
    active_rays = 0;
    busy_slots = 0;
    waiting.delete();
  endtask

  // a slot in a state, from a random start; -1 if none
  function automatic int find_slot(int state);
    int slot;
    slot = $urandom_range(0, RAYS_PER_BANK - 1);
    for (int step = 0; step < RAYS_PER_BANK; step++) begin
      if (slot_state[slot] == state) begin
        return slot;
      end
      slot = (slot + 1) % RAYS_PER_BANK;
    end
    return -1;
  endfunction

  // distances between 1.0 and 64.0
  function automatic logic [T_W-1:0] distance();
    return 32'h3f80_0000 + ($urandom() % 32'h0300_0000);
  endfunction

  // traversal, the any-hit partition and the shader's return port, driven
  // after each rising edge as registers would be
  always @(posedge clk) begin
    int slot;
    int pick;
    request_t request;
    logic [REC_W-1:0] rec;

    cycle <= cycle + 1;
    if (!rst_n) begin
      xb_valid <= 1'b0;
      ahq_ready <= 1'b0;
      ahs_valid <= 1'b0;
      ret_ready <= 1'b0;
    end else begin

      // command words: a begin, a candidate or an end
      if (xb_valid && !xb_ready) begin
        xb_valid <= 1'b1;
      end else begin
        xb_valid <= 1'b0;
        xb_cand <= 1'b0;
        xb_beg <= 1'b0;
        xb_end <= 1'b0;
        pick = $urandom_range(0, 99);
        if (ending) begin
          slot = find_slot(SLOT_ACTIVE);
          if (slot >= 0) begin
            slot_state[slot] = SLOT_ENDED;
            active_rays--;
            xb_valid <= 1'b1;
            xb_end <= 1'b1;
            xb_end_slot <= SLOT_W'(slot);
          end
        end else if (burst_slot >= 0 && slot_state[burst_slot] == SLOT_FREE) begin
          slot_state[burst_slot] = SLOT_ACTIVE;
          active_rays++;
          busy_slots++;
          xb_valid <= 1'b1;
          xb_beg <= 1'b1;
          xb_beg_slot <= SLOT_W'(burst_slot);
          xb_beg_tmax <= 32'h4300_0000;
        end else if (burst_slot >= 0) begin
          rec = {$urandom(), $urandom(), $urandom(), $urandom()};
          rec[HIT_OPAQUE] = 1'b0;
          rec[HIT_T_MSB:HIT_T_LSB] = distance();
          xb_valid <= 1'b1;
          xb_cand <= 1'b1;
          xb_cand_slot <= SLOT_W'(burst_slot);
          xb_cand_rec <= rec;
        end else if (rays_on && pick < 80) begin
          if (busy_slots < RAYS_PER_BANK && (active_rays < 8 || pick < 10)) begin
            slot = find_slot(SLOT_FREE);
            slot_state[slot] = SLOT_ACTIVE;
            active_rays++;
            busy_slots++;
            xb_valid <= 1'b1;
            xb_beg <= 1'b1;
            xb_beg_slot <= SLOT_W'(slot);
            xb_beg_tmax <= 32'h4300_0000;
          end else if (active_rays > 0 && pick < 14) begin
            slot = find_slot(SLOT_ACTIVE);
            slot_state[slot] = SLOT_ENDED;
            active_rays--;
            xb_valid <= 1'b1;
            xb_end <= 1'b1;
            xb_end_slot <= SLOT_W'(slot);
          end else if (active_rays > 0) begin
            slot = find_slot(SLOT_ACTIVE);
            rec = {$urandom(), $urandom(), $urandom(), $urandom()};
            rec[HIT_OPAQUE] = chance(50);
            rec[HIT_T_MSB:HIT_T_LSB] = distance();
            xb_valid <= 1'b1;
            xb_cand <= 1'b1;
            xb_cand_slot <= SLOT_W'(slot);
            xb_cand_rec <= rec;
          end
        end
        if (xb_valid) begin
          words++;
        end
      end

      // any-hit requests, answered in any order after two cycles or more
      if (ahq_valid && ahq_ready) begin
        request.slot = ahq_slot;
        request.cslot = ahq_cslot;
        request.t = ahq_rec[HIT_T_MSB:HIT_T_LSB];
        request.cycle = cycle;
        waiting.push_back(request);
        requests++;
      end
      ahq_ready <= chance(ready_percent);

      ahs_valid <= 1'b0;
      if (waiting.size() > 0 && chance(respond_percent)) begin
        pick = $urandom_range(0, waiting.size() - 1);
        if (waiting[pick].cycle + 2 <= cycle) begin
          request = waiting[pick];
          waiting.delete(pick);
          ahs_valid <= 1'b1;
          ahs_slot <= request.slot;
          ahs_cslot <= request.cslot;
          ahs_kind <= 2'($urandom_range(0, 2));
          ahs_t <= request.t;
        end
      end

      // returns, and the slots they free
      if (ret_valid && ret_ready) begin
        returns++;
      end
      ret_ready <= chance(ready_percent);
      if (st_free_valid && slot_state[st_free_slot] == SLOT_ENDED) begin
        slot_state[st_free_slot] = SLOT_FREE;
        busy_slots--;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset(int count);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(count);
    forget_rays();
    rst_n = 1'b1;
  endtask

  // every ray ended, every request answered, every slot freed, ports idle
  task automatic drain();
    int waited = 0;
    rays_on = 1'b0;
    ending = 1'b1;
    respond_percent = 100;
    ready_percent = 100;
    while (waited < 4000 && (busy_slots > 0 || waiting.size() > 0 || idle_cycles < QUIET_AFTER + 24)) begin
      @(negedge clk);
      waited++;
    end
    ending = 1'b0;
    if (waited == 4000) begin
      regfile_probe_pkg::fail($sformatf("the partition did not drain: %0d slots busy, %0d requests waiting",
                                        busy_slots, waiting.size()));
    end
  endtask

  task automatic traffic(int count);
    rays_on = 1'b1;
    respond_percent = 40;
    ready_percent = 80;
    wait_cycles(count);
  endtask

  task automatic shift(int count);
    @(negedge clk);
    scan_en = 1'b1;
    wait_cycles(count);
    scan_en = 1'b0;
  endtask

  initial begin
    period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forget_rays();
    clocks_on = 1'b1;

    reset(8);
    wait_cycles(QUIET_AFTER + 4);
    traffic(1500);
    drain();
    shift(16);
    wait_cycles(QUIET_AFTER + 8);
    reset(6);
    traffic(800);

    // any-hit candidates of a new ray, held back until its four candidate
    // slots are taken, then answered in shift, so that both candidate store
    // pairs are read there
    respond_percent = 0;
    burst_slot = find_slot(SLOT_FREE);
    // at 32 rays per bank the traffic can hold every slot, and the burst then
    // waits for the bank to drain
    if (burst_slot < 0) begin
      drain();
      respond_percent = 0;
      ready_percent = 80;
      burst_slot = find_slot(SLOT_FREE);
    end
    if (burst_slot < 0) begin
      regfile_probe_pkg::fail("no free slot for the any-hit burst");
    end
    wait_cycles(40);
    burst_slot = -1;
    respond_percent = 100;
    shift(24);
    traffic(200);
    drain();

    // the last cycle's pulses are checked at its falling edge
    @(negedge clk);
    #(period_ns / 8.0);
    $display("cycles %0d, words %0d, any-hit requests %0d, returns %0d, pulses rclk %0d, wclk %0d",
             cycle, words, requests, returns, regfile_probe_pkg::read_pulses, regfile_probe_pkg::write_pulses);
    $display("pin checks: %0d with an access, %0d quiet, %0d in shift; failures %0d",
             regfile_probe_pkg::access_checks, regfile_probe_pkg::quiet_checks,
             regfile_probe_pkg::shift_checks, regfile_probe_pkg::failures);
    if (regfile_probe_pkg::access_checks == 0 || regfile_probe_pkg::quiet_checks == 0
        || regfile_probe_pkg::shift_checks == 0) begin
      regfile_probe_pkg::fail("a kind of cycle was never checked");
    end
    if (regfile_probe_pkg::failures == 0) $display("BENCH PASS");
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
