`timescale 1ns / 1ps

// Traffic is random and its function unchecked, which the design's own bench
// does. No clock pin may pulse in reset or once every port has been idle for
// QUIET_AFTER cycles.
module anyhit_gate_tb;
  import hitbuf_pkg::*;

  localparam int QUIET_AFTER = 8;
  localparam int WATCHDOG_CYCLES = 20000;

  real period_ns;
  int unsigned seed;
  logic clk = 1'b0;
  logic clocks_on = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [BANKS-1:0]   ahq_valid = '0;
  logic [BANKS-1:0]   ahq_ready;
  logic [SLOT_W-1:0]  ahq_slot [BANKS];
  logic [CSLOT_W-1:0] ahq_cslot [BANKS];
  logic [REC_W-1:0]   ahq_rec [BANKS];

  logic [BANKS-1:0]   ahs_valid;
  logic [SLOT_W-1:0]  ahs_slot [BANKS];
  logic [CSLOT_W-1:0] ahs_cslot [BANKS];
  logic [1:0]         ahs_kind [BANKS];
  logic [T_W-1:0]     ahs_t [BANKS];

  logic                ah_req_valid;
  logic                ah_req_ready = 1'b0;
  logic [AH_REQ_W-1:0] ah_req_data;
  logic                ah_rsp_valid = 1'b0;
  logic                ah_rsp_ready;
  logic [TAG_W-1:0]    ah_rsp_tag = '0;
  logic [1:0]          ah_rsp_kind = '0;

  logic                   st_ev_req;
  logic                   st_ev_ignore;
  logic                   st_ev_accept;
  logic                   st_ev_accept_end;
  logic                   st_ev_rsp_error;
  logic                   st_ev_stale;
  logic [TAG_W-1:0]       st_err_tag;
  logic [SCAN_ANYHIT-1:0] scan_out;

  hitbuf_anyhit dut (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .st_ev_req        (st_ev_req),
    .st_ev_ignore     (st_ev_ignore),
    .st_ev_accept     (st_ev_accept),
    .st_ev_accept_end (st_ev_accept_end),
    .st_ev_rsp_error  (st_ev_rsp_error),
    .st_ev_stale      (st_ev_stale),
    .st_err_tag       (st_err_tag),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  bind fakeregfile_128x64 regfile_clock_probe u_clock_probe (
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
    activity = (|ahq_valid) || ah_req_valid || ah_rsp_valid || (|ahs_valid) || st_ev_req || st_ev_ignore
               || st_ev_accept || st_ev_accept_end || st_ev_rsp_error || st_ev_stale;
    idle_cycles = activity ? 0 : idle_cycles + 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    regfile_probe_pkg::shift = scan_en;
    regfile_probe_pkg::quiet = rst_n ? (idle_cycles >= QUIET_AFTER && !scan_en) : (reset_cycles >= 2);
    -> regfile_probe_pkg::sample_now;
  end

  // traffic settings
  bit banks_on = 1'b0;
  int ready_percent = 70;
  int respond_percent = 50;
  int stale_percent = 10;

  // the shader's outstanding tags
  bit               outstanding [TAGS];
  logic [TAG_W-1:0] issued_tag [TAGS];
  int               outstanding_count = 0;
  int               requests = 0;
  int               responses = 0;

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  task automatic forget_tags();
    for (int index = 0; index < TAGS; index++) begin
      outstanding[index] = 1'b0;
    end
    outstanding_count = 0;
  endtask

  // banks and shader, driven after each rising edge as registers would be
  always @(posedge clk) begin
    int index;
    logic [TAG_W-1:0] tag;

    cycle <= cycle + 1;
    if (!rst_n) begin
      ahq_valid <= '0;
      ah_req_ready <= 1'b0;
      ah_rsp_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ahq_valid[bank] && !ahq_ready[bank]) begin
          ahq_valid[bank] <= 1'b1;
        end else if (banks_on && chance(50)) begin
          ahq_valid[bank] <= 1'b1;
          ahq_slot[bank] <= SLOT_W'($urandom());
          ahq_cslot[bank] <= CSLOT_W'($urandom());
          ahq_rec[bank] <= {$urandom(), $urandom(), $urandom(), $urandom()};
        end else begin
          ahq_valid[bank] <= 1'b0;
        end
      end

      if (ah_req_valid && ah_req_ready) begin
        index = int'(ah_req_data[AH_REQ_W-2 -: TAG_W-1]);
        if (!outstanding[index]) begin
          outstanding_count++;
        end
        outstanding[index] = 1'b1;
        issued_tag[index] = ah_req_data[AH_REQ_W-1 -: TAG_W];
        requests++;
      end
      ah_req_ready <= chance(ready_percent);

      // responses to outstanding tags in any order, and stale ones
      if (ah_rsp_valid && !ah_rsp_ready) begin
        ah_rsp_valid <= 1'b1;
      end else if (chance(respond_percent) && chance(stale_percent)) begin
        tag = TAG_W'($urandom());
        index = int'(tag[TAG_W-2:0]);
        if (outstanding[index] && issued_tag[index] == tag) begin
          outstanding[index] = 1'b0;
          outstanding_count--;
        end
        ah_rsp_valid <= 1'b1;
        ah_rsp_tag <= tag;
        ah_rsp_kind <= 2'($urandom());
      end else if (outstanding_count > 0 && chance(respond_percent)) begin
        index = $urandom_range(0, TAGS - 1);
        for (int step = 0; step < TAGS && !outstanding[index]; step++) begin
          index = (index + 1) % TAGS;
        end
        outstanding[index] = 1'b0;
        outstanding_count--;
        responses++;
        ah_rsp_valid <= 1'b1;
        ah_rsp_tag <= issued_tag[index];
        ah_rsp_kind <= 2'($urandom());
      end else begin
        ah_rsp_valid <= 1'b0;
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
    forget_tags();
    rst_n = 1'b1;
  endtask

  // banks off, then every tag answered and the ports idle
  task automatic drain();
    int waited = 0;
    banks_on = 1'b0;
    respond_percent = 100;
    stale_percent = 0;
    ready_percent = 100;
    while (waited < 4000 && (outstanding_count > 0 || ah_req_valid || (|ahq_valid) || idle_cycles < QUIET_AFTER + 24)) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 4000) begin
      regfile_probe_pkg::fail("the partition did not drain");
    end
  endtask

  task automatic traffic(int count);
    banks_on = 1'b1;
    respond_percent = 50;
    stale_percent = 10;
    ready_percent = 70;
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
    forget_tags();
    clocks_on = 1'b1;

    reset(8);
    wait_cycles(QUIET_AFTER + 4);
    traffic(1500);
    drain();
    shift(16);
    wait_cycles(QUIET_AFTER + 8);
    reset(6);
    traffic(800);
    shift(24);
    traffic(200);
    drain();

    // the last cycle's pulses are checked at its falling edge
    @(negedge clk);
    #(period_ns / 8.0);
    $display("cycles %0d, requests %0d, responses %0d, pulses rclk %0d, wclk %0d",
             cycle, requests, responses, regfile_probe_pkg::read_pulses, regfile_probe_pkg::write_pulses);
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
