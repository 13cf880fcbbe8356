`timescale 1ns / 1ps

// The bank alone, every slot through two rays with the return port held, then
// an any-hit response of kind 3. Kind 3 is an ignore in the base and an abort
// with the metal fix; +kind3=abort selects the second.
module bank_faults_tb;
  import hitbuf_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int FREE_HOLD_CYCLES = 24;

  // kind 3 is named differently in the base and the metal fix's package
  localparam logic [1:0] KIND_3 = 2'd3;

  localparam logic [31:0] F_100 = 32'h42c8_0000;
  localparam logic [31:0] F_50 = 32'h4248_0000;
  localparam logic [31:0] F_30 = 32'h41f0_0000;
  localparam logic [31:0] F_20 = 32'h41a0_0000;
  localparam logic [31:0] F_10 = 32'h4120_0000;
  localparam logic [31:0] F_5 = 32'h40a0_0000;

  real period_ns;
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
  logic                 ahq_ready = 1'b1;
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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // inputs change at the falling edge, outputs are sampled a fifth of a period later
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [T_W-1:0]    t;
    logic              end_search;
  } update_t;

  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic [CSLOT_W-1:0] cslot;
    logic [REC_W-1:0]   rec;
  } request_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [REC_W-1:0]  rec;
  } return_t;

  typedef struct packed {
    logic [3:0]        code;
    logic [SLOT_W-1:0] slot;
  } error_t;

  update_t           updates[$];
  request_t          requests[$];
  return_t           returns[$];
  error_t            protocol_errors[$];
  logic [SLOT_W-1:0] frees[$];
  int                commits = 0;
  int                culls = 0;

  always @(negedge clk) begin
    #(period_ns / 5.0);
    if (rst_n) begin
      if (du_valid) begin
        updates.push_back('{du_slot, du_t, du_end});
      end
      if (ahq_valid && ahq_ready) begin
        requests.push_back('{ahq_slot, ahq_cslot, ahq_rec});
      end
      if (ret_valid && ret_ready) begin
        returns.push_back('{ret_slot, ret_rec});
      end
      if (st_free_valid) begin
        frees.push_back(st_free_slot);
      end
      if (st_ev_perr) begin
        protocol_errors.push_back('{st_perr_code, st_perr_slot});
      end
      if (st_ev_commit) begin
        commits++;
      end
      if (st_ev_cull) begin
        culls++;
      end
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("error at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [REC_W-1:0] record(input logic opaque, input logic [31:0] t, input int tag);
    return {opaque, t, 95'(tag)};
  endfunction

  // bit 127 of a committed record is the hit flag
  function automatic logic [REC_W-1:0] committed(input logic [REC_W-1:0] rec);
    logic [REC_W-1:0] flagged;
    flagged = rec;
    flagged[HIT_OPAQUE] = 1'b1;
    return flagged;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(input logic cand, input logic [SLOT_W-1:0] cand_slot, input logic [REC_W-1:0] cand_rec,
                      input logic beg, input logic [SLOT_W-1:0] beg_slot, input logic [T_W-1:0] tmax,
                      input logic end_ray, input logic [SLOT_W-1:0] end_slot);
    int waited = 0;
    xb_valid = 1'b1;
    xb_cand = cand;
    xb_cand_slot = cand_slot;
    xb_cand_rec = cand_rec;
    xb_beg = beg;
    xb_beg_slot = beg_slot;
    xb_beg_tmax = tmax;
    xb_end = end_ray;
    xb_end_slot = end_slot;
    #(period_ns / 5.0);
    while (!xb_ready && waited < 40) begin
      @(negedge clk);
      #(period_ns / 5.0);
      waited++;
    end
    check(xb_ready, "the command word is never taken");
    @(negedge clk);
    xb_valid = 1'b0;
    xb_cand = 1'b0;
    xb_beg = 1'b0;
    xb_end = 1'b0;
  endtask

  task automatic begin_ray(input logic [SLOT_W-1:0] slot, input logic [31:0] tmax);
    send(1'b0, '0, '0, 1'b1, slot, tmax, 1'b0, '0);
  endtask

  task automatic end_ray(input logic [SLOT_W-1:0] slot);
    send(1'b0, '0, '0, 1'b0, '0, '0, 1'b1, slot);
  endtask

  task automatic candidate(input logic [SLOT_W-1:0] slot, input logic [REC_W-1:0] rec);
    send(1'b1, slot, rec, 1'b0, '0, '0, 1'b0, '0);
  endtask

  task automatic respond(input logic [SLOT_W-1:0] slot, input logic [CSLOT_W-1:0] cslot,
                         input logic [1:0] kind, input logic [31:0] t);
    ahs_valid = 1'b1;
    ahs_slot = slot;
    ahs_cslot = cslot;
    ahs_kind = kind;
    ahs_t = t;
    @(negedge clk);
    ahs_valid = 1'b0;
  endtask

  task automatic expect_update(input logic [SLOT_W-1:0] slot, input logic [31:0] t, input logic end_search,
                               input string what);
    int waited = 0;
    while (updates.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (updates.size() == 0) begin
      check(1'b0, $sformatf("slot %0d, %s: no distance update", slot, what));
    end else begin
      update_t seen;
      seen = updates.pop_front();
      check(seen.slot == slot && seen.t == t && seen.end_search == end_search,
            $sformatf("%s: update slot %0d t %h end %0d, expected slot %0d t %h end %0d",
                      what, seen.slot, seen.t, seen.end_search, slot, t, end_search));
    end
  endtask

  task automatic expect_no_update(input logic [SLOT_W-1:0] slot, input string what);
    idle(8);
    check(updates.size() == 0, $sformatf("slot %0d, %s: %0d distance updates, expected none",
                                         slot, what, updates.size()));
    updates.delete();
  endtask

  task automatic expect_request(input logic [SLOT_W-1:0] slot, input logic [REC_W-1:0] rec,
                                output logic [CSLOT_W-1:0] cslot);
    int waited = 0;
    cslot = '0;
    while (requests.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (requests.size() == 0) begin
      check(1'b0, $sformatf("slot %0d: no any-hit request", slot));
    end else begin
      request_t seen;
      seen = requests.pop_front();
      cslot = seen.cslot;
      check(seen.slot == slot && seen.rec == rec,
            $sformatf("any-hit request slot %0d rec %h, expected slot %0d rec %h", seen.slot, seen.rec, slot, rec));
    end
  endtask

  task automatic expect_return(input logic [SLOT_W-1:0] slot, input logic [REC_W-1:0] rec, input string what);
    int waited = 0;
    while (returns.size() == 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (returns.size() == 0) begin
      check(1'b0, $sformatf("slot %0d, %s: no return", slot, what));
    end else begin
      return_t seen;
      seen = returns.pop_front();
      check(seen.slot == slot && seen.rec == rec,
            $sformatf("%s: return slot %0d rec %h, expected slot %0d rec %h", what, seen.slot, seen.rec, slot, rec));
    end
  endtask

  task automatic expect_error(input logic [3:0] code, input logic [SLOT_W-1:0] slot, input string what);
    int waited = 0;
    while (protocol_errors.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (protocol_errors.size() == 0) begin
      check(1'b0, $sformatf("slot %0d, %s: no protocol error", slot, what));
    end else begin
      error_t seen;
      seen = protocol_errors.pop_front();
      check(seen.code == code && seen.slot == slot,
            $sformatf("%s: protocol error code %0d slot %0d, expected code %0d slot %0d",
                      what, seen.code, seen.slot, code, slot));
    end
  endtask

  task automatic expect_free(input logic [SLOT_W-1:0] slot, input string what);
    int waited = 0;
    while (frees.size() == 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (frees.size() == 0) begin
      check(1'b0, $sformatf("slot %0d, %s: never freed", slot, what));
    end else begin
      logic [SLOT_W-1:0] seen;
      seen = frees.pop_front();
      check(seen == slot, $sformatf("%s: free of slot %0d, expected %0d", what, seen, slot));
    end
  endtask

  task automatic expect_no_free(input logic [SLOT_W-1:0] slot, input string what);
    idle(FREE_HOLD_CYCLES);
    check(frees.size() == 0, $sformatf("slot %0d, %s: freed", slot, what));
    frees.delete();
  endtask

  // Every slot, two rays (Specification, Ray slots and Returns; Interface,
  // Protocol errors). The first ray's record waits at the held return port
  // while the second ray runs on the other half. A slot is free only once the
  // half of its next ray has streamed out, so after the second ray it waits
  // for the first return. A candidate or an end after the ray's end meets an
  // inactive slot. The second ray compares with its own tmax.
  task automatic two_rays(input int slot_number);
    logic [SLOT_W-1:0] slot;
    logic [REC_W-1:0]  first_rec;
    logic [REC_W-1:0]  second_rec;
    int                tag;
    int                culls_before;

    slot = SLOT_W'(slot_number);
    tag = 1000 * slot_number;
    ret_ready = 1'b0;

    begin_ray(slot, F_100);
    idle(2);
    first_rec = record(1'b1, F_10, tag + 1);
    candidate(slot, first_rec);
    expect_update(slot, F_10, 1'b0, "first ray's commit");
    end_ray(slot);
    culls_before = culls;
    candidate(slot, record(1'b1, F_5, tag + 2));
    expect_error(ERR_CAND_SLOT, slot, "candidate after its ray's end");
    expect_no_update(slot, "candidate after its ray's end");
    check(culls == culls_before, $sformatf("slot %0d: a candidate after its ray's end is no cull", slot));
    end_ray(slot);
    expect_error(ERR_END_SLOT, slot, "second end of a ray");
    expect_free(slot, "first ray finished, other half unused");

    begin_ray(slot, F_100);
    idle(3);
    second_rec = record(1'b1, F_50, tag + 3);
    candidate(slot, second_rec);
    expect_update(slot, F_50, 1'b0, "second ray compares with its tmax");
    end_ray(slot);
    expect_no_free(slot, "second ray finished while the first ray's return waits");

    ret_ready = 1'b1;
    expect_return(slot, committed(first_rec), "first ray's return");
    expect_return(slot, committed(second_rec), "second ray's return");
    expect_free(slot, "first ray's half streamed out");
    check(protocol_errors.size() == 0 && updates.size() == 0 && requests.size() == 0,
          $sformatf("slot %0d: events left over", slot));
  endtask

  // Kind 3 on the response port (Specification, Revision and kept decodes,
  // Any-hit protocol and Distance updates). In the base the bank's decode
  // takes it as an ignore: no commit, no end of search, and the ray's distance
  // stays its tmax. With the metal fix it is an abort: an end-only update with
  // the committed distance, and later candidates culled.
  task automatic kind_3(input int slot_number, input bit abort);
    logic [SLOT_W-1:0]  slot;
    logic [REC_W-1:0]   any_hit_rec;
    logic [REC_W-1:0]   later_rec;
    logic [CSLOT_W-1:0] cslot;
    int                 commits_before;
    int                 culls_before;

    slot = SLOT_W'(slot_number);
    ret_ready = 1'b1;
    begin_ray(slot, F_100);
    idle(2);
    any_hit_rec = record(1'b0, F_20, 90001);
    candidate(slot, any_hit_rec);
    expect_request(slot, any_hit_rec, cslot);
    idle(2);
    commits_before = commits;
    respond(slot, cslot, KIND_3, F_20);
    later_rec = record(1'b1, F_30, 90002);
    if (!abort) begin
      expect_no_update(slot, "kind 3 is taken as an ignore");
      check(commits == commits_before, $sformatf("slot %0d: kind 3 commits", slot));
      candidate(slot, later_rec);
      expect_update(slot, F_30, 1'b0, "the search goes on after kind 3");
      end_ray(slot);
      expect_return(slot, committed(later_rec), "return after kind 3");
    end else begin
      expect_update(slot, F_100, 1'b1, "an abort sends its end alone with the committed distance");
      check(commits == commits_before, $sformatf("slot %0d: an abort commits", slot));
      culls_before = culls;
      candidate(slot, later_rec);
      expect_no_update(slot, "candidate after the abort");
      check(culls == culls_before + 1, $sformatf("slot %0d: candidate after the abort is not culled", slot));
      end_ray(slot);
      expect_return(slot, '0, "an abort returns a miss");
    end
    expect_free(slot, "ray after kind 3");
  endtask

  initial begin
    string kind3;
    string kind3_name;
    bit abort;

    period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    abort = 1'b0;
    if ($value$plusargs("kind3=%s", kind3)) begin
      abort = (kind3 == "abort");
    end
    kind3_name = abort ? "abort" : "ignore";
    clocks_on = 1'b1;

    idle(6);
    rst_n = 1'b1;
    idle(2);

    for (int slot = 0; slot < RAYS_PER_BANK; slot++) begin
      two_rays(slot);
    end
    kind_3(3, abort);

    idle(10);
    check(returns.size() == 0 && frees.size() == 0 && requests.size() == 0 && protocol_errors.size() == 0,
          "nothing left over");
    $display("cycles %0d, slots %0d, kind 3 as %0s, commits %0d, culls %0d, errors %0d",
             cycle, RAYS_PER_BANK, kind3_name, commits, culls, errors);
    if (errors == 0) $display("BENCH PASS");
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
