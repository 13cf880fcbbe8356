`timescale 1ns / 1ps

module bank_tb;
  import hitbuf_pkg::*;

  // floats used below
  localparam logic [31:0] F_100 = 32'h42c8_0000;
  localparam logic [31:0] F_60 = 32'h4270_0000;
  localparam logic [31:0] F_50 = 32'h4248_0000;
  localparam logic [31:0] F_40 = 32'h4220_0000;
  localparam logic [31:0] F_30 = 32'h41f0_0000;
  localparam logic [31:0] F_20 = 32'h41a0_0000;
  localparam logic [31:0] F_10 = 32'h4120_0000;
  localparam logic [31:0] F_7 = 32'h40e0_0000;
  localparam logic [31:0] F_5 = 32'h40a0_0000;
  localparam logic [31:0] F_3 = 32'h4040_0000;
  localparam logic [31:0] F_MINUS_1 = 32'hbf80_0000;
  localparam logic [31:0] F_MINUS_0 = 32'h8000_0000;
  localparam logic [31:0] F_NAN = 32'h7fc0_0000;
  localparam logic [31:0] F_INF = 32'h7f80_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // design under test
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
  logic                 ret_ready = 1'b1;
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

  // cycle count; ports are driven and sampled at the falling edge
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // observed streams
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

  update_t            updates[$];
  int                 update_cycles[$];
  request_t           requests[$];
  return_t            returns[$];
  logic [SLOT_W-1:0]  frees[$];
  int                 commits = 0;
  int                 culls = 0;
  int                 perrs = 0;
  logic [3:0]         last_perr_code;
  logic [SLOT_W-1:0]  last_perr_slot;

  // sampled a little after the falling edge, once the bench has driven its inputs
  always @(negedge clk) begin
    #0.2;
    if (rst_n) begin
      if (du_valid) begin
        updates.push_back('{du_slot, du_t, du_end});
        update_cycles.push_back(cycle);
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
      if (st_ev_commit) begin
        commits++;
      end
      if (st_ev_cull) begin
        culls++;
      end
      if (st_ev_perr) begin
        perrs++;
        last_perr_code = st_perr_code;
        last_perr_slot = st_perr_slot;
      end
    end
  end

  // checks
  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [REC_W-1:0] record(input logic opaque, input logic [31:0] t,
                                               input int tag);
    return {opaque, t, 95'(tag)};
  endfunction

  function automatic logic [REC_W-1:0] committed(input logic [REC_W-1:0] rec);
    logic [REC_W-1:0] flagged;
    flagged = rec;
    flagged[HIT_OPAQUE] = 1'b1;
    flagged[HIT_T_MSB] = 1'b0;
    return flagged;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // one command word; returns the cycle of its handshake
  task automatic send(input logic cand, input logic [SLOT_W-1:0] cand_slot,
                      input logic [REC_W-1:0] cand_rec, input logic beg,
                      input logic [SLOT_W-1:0] beg_slot, input logic [T_W-1:0] tmax,
                      input logic end_ray, input logic [SLOT_W-1:0] end_slot,
                      output int handshake);
    xb_valid = 1'b1;
    xb_cand = cand;
    xb_cand_slot = cand_slot;
    xb_cand_rec = cand_rec;
    xb_beg = beg;
    xb_beg_slot = beg_slot;
    xb_beg_tmax = tmax;
    xb_end = end_ray;
    xb_end_slot = end_slot;
    while (!xb_ready) begin
      @(negedge clk);
    end
    handshake = cycle;
    @(negedge clk);
    xb_valid = 1'b0;
  endtask

  task automatic begin_ray(input logic [SLOT_W-1:0] slot, input logic [31:0] tmax);
    int handshake;
    send(1'b0, '0, '0, 1'b1, slot, tmax, 1'b0, '0, handshake);
  endtask

  task automatic end_ray(input logic [SLOT_W-1:0] slot);
    int handshake;
    send(1'b0, '0, '0, 1'b0, '0, '0, 1'b1, slot, handshake);
  endtask

  task automatic candidate(input logic [SLOT_W-1:0] slot, input logic [REC_W-1:0] rec);
    int handshake;
    send(1'b1, slot, rec, 1'b0, '0, '0, 1'b0, '0, handshake);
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

  task automatic expect_update(input logic [SLOT_W-1:0] slot, input logic [31:0] t,
                               input logic end_search, input string what);
    int waited = 0;
    while (updates.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (updates.size() == 0) begin
      check(1'b0, {what, ": no distance update"});
    end else begin
      update_t seen;
      seen = updates.pop_front();
      void'(update_cycles.pop_front());
      check(seen.slot == slot && seen.t == t && seen.end_search == end_search,
            $sformatf("%s: update slot %0d t %h end %0d, expected slot %0d t %h end %0d",
                      what, seen.slot, seen.t, seen.end_search, slot, t, end_search));
    end
  endtask

  task automatic expect_no_update(input string what);
    idle(6);
    check(updates.size() == 0, {what, ": unexpected distance update"});
    updates.delete();
    update_cycles.delete();
  endtask

  task automatic expect_request(input logic [SLOT_W-1:0] slot,
                                input logic [REC_W-1:0] rec, output logic [CSLOT_W-1:0] cslot);
    int waited = 0;
    cslot = '0;
    while (requests.size() == 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (requests.size() == 0) begin
      check(1'b0, "no any-hit request");
    end else begin
      request_t seen;
      seen = requests.pop_front();
      cslot = seen.cslot;
      check(seen.slot == slot && seen.rec == rec,
            $sformatf("any-hit request slot %0d cslot %0d rec %h, expected slot %0d rec %h",
                      seen.slot, seen.cslot, seen.rec, slot, rec));
    end
  endtask

  task automatic expect_return(input logic [SLOT_W-1:0] slot, input logic [REC_W-1:0] rec,
                               input string what);
    int waited = 0;
    while (returns.size() == 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (returns.size() == 0) begin
      check(1'b0, {what, ": no return"});
    end else begin
      return_t seen;
      seen = returns.pop_front();
      check(seen.slot == slot && seen.rec == rec,
            $sformatf("%s: return slot %0d rec %h, expected slot %0d rec %h",
                      what, seen.slot, seen.rec, slot, rec));
    end
  endtask

  task automatic expect_free(input logic [SLOT_W-1:0] slot);
    int waited = 0;
    while (frees.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (frees.size() == 0) begin
      check(1'b0, $sformatf("slot %0d never freed", slot));
    end else begin
      logic [SLOT_W-1:0] seen;
      seen = frees.pop_front();
      check(seen == slot, $sformatf("free of slot %0d, expected %0d", seen, slot));
    end
  endtask

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int handshake;
    int culls_before;
    int perrs_before;
    logic [CSLOT_W-1:0] cslot_a;
    logic [CSLOT_W-1:0] cslot_b;
    logic [REC_W-1:0] rec_a;
    logic [REC_W-1:0] rec_b;
    logic [REC_W-1:0] rec_c;
    int response_cycle;

    idle(6);
    check(!$isunknown({xb_ready, du_valid, du_end, ahq_valid, ret_valid, st_free_valid,
                       st_ev_commit, st_ev_cull, st_ev_perr, st_perr_code, scan_out}),
          "control outputs known in reset");
    rst_n = 1'b1;
    idle(2);

    // opaque commit and its latency
    begin_ray(6'd5, F_100);
    rec_a = record(1'b1, F_50, 501);
    send(1'b1, 6'd5, rec_a, 1'b0, '0, '0, 1'b0, '0, handshake);
    expect_update(6'd5, F_50, 1'b0, "first commit");
    check(updates.size() == 0, "one update per commit");

    // cull: farther, and equal
    culls_before = culls;
    candidate(6'd5, record(1'b1, F_60, 502));
    candidate(6'd5, record(1'b1, F_50, 503));
    expect_no_update("farther and equal candidates");
    check(culls == culls_before + 2, "two culls counted");

    // closer commits; -0.0 commits as +0.0
    rec_b = record(1'b1, F_40, 504);
    candidate(6'd5, rec_b);
    expect_update(6'd5, F_40, 1'b0, "closer commit");
    rec_b = record(1'b1, F_MINUS_0, 505);
    candidate(6'd5, rec_b);
    expect_update(6'd5, 32'h0, 1'b0, "-0.0 commits");

    // protocol errors
    perrs_before = perrs;
    candidate(6'd5, record(1'b1, F_MINUS_1, 506));
    idle(4);
    check(perrs == perrs_before + 1 && last_perr_code == ERR_CAND_T, "negative t is an error");
    candidate(6'd5, record(1'b1, F_NAN, 507));
    idle(4);
    check(perrs == perrs_before + 2 && last_perr_code == ERR_CAND_T, "NaN is an error");
    candidate(6'd9, record(1'b1, F_10, 508));
    idle(4);
    check(perrs == perrs_before + 3 && last_perr_code == ERR_CAND_SLOT
          && last_perr_slot == 6'd9, "inactive slot is an error");
    end_ray(6'd9);
    idle(4);
    check(perrs == perrs_before + 4 && last_perr_code == ERR_END_SLOT, "end of an inactive slot");
    expect_no_update("errors send nothing");

    // return with a hit
    end_ray(6'd5);
    expect_return(6'd5, committed(rec_b), "return with hit");
    expect_free(6'd5);

    // return without a hit, and an end that repeats
    begin_ray(6'd7, F_INF);
    end_ray(6'd7);
    perrs_before = perrs;
    end_ray(6'd7);
    expect_return(6'd7, '0, "return without hit");
    check(perrs == perrs_before + 1 && last_perr_code == ERR_END_SLOT, "second end is an error");
    expect_free(6'd7);

    // non-opaque candidate and an accept
    begin_ray(6'd6, F_100);
    rec_a = record(1'b0, F_30, 601);
    candidate(6'd6, rec_a);
    expect_request(6'd6, rec_a, cslot_a);
    check(updates.size() == 0, "any-hit candidate sends no update");
    respond(6'd6, cslot_a, KIND_ACCEPT, F_30);
    expect_update(6'd6, F_30, 1'b0, "accept commits");
    end_ray(6'd6);
    expect_return(6'd6, committed(rec_a), "accepted hit returns with flag");
    expect_free(6'd6);

    // an ignore leaves the distance
    begin_ray(6'd12, F_100);
    rec_a = record(1'b0, F_30, 1201);
    candidate(6'd12, rec_a);
    expect_request(6'd12, rec_a, cslot_a);
    respond(6'd12, cslot_a, KIND_IGNORE, F_30);
    end_ray(6'd12);
    expect_return(6'd12, '0, "ignored hit returns nothing");
    expect_no_update("ignore sends nothing");
    expect_free(6'd12);

    // accept-and-end-search commits with end, later candidates cull,
    // another accept still commits
    begin_ray(6'd8, F_100);
    rec_a = record(1'b0, F_20, 801);
    rec_b = record(1'b0, F_10, 802);
    candidate(6'd8, rec_a);
    candidate(6'd8, rec_b);
    expect_request(6'd8, rec_a, cslot_a);
    expect_request(6'd8, rec_b, cslot_b);
    check(cslot_a != cslot_b, "two candidate slots");
    respond(6'd8, cslot_a, KIND_ACCEPT_END, F_20);
    expect_update(6'd8, F_20, 1'b1, "accept-and-end-search commits with end");
    culls_before = culls;
    candidate(6'd8, record(1'b1, F_5, 803));
    idle(4);
    check(culls == culls_before + 1, "candidate after end of search is culled");
    respond(6'd8, cslot_b, KIND_ACCEPT, F_10);
    expect_update(6'd8, F_10, 1'b0, "later accept still commits");
    end_ray(6'd8);
    expect_return(6'd8, committed(rec_b), "return after end of search");
    expect_free(6'd8);

    // accept-and-end-search that does not commit sends its end alone
    begin_ray(6'd10, F_100);
    rec_a = record(1'b0, F_20, 1001);
    candidate(6'd10, rec_a);
    expect_request(6'd10, rec_a, cslot_a);
    rec_b = record(1'b1, F_5, 1002);
    candidate(6'd10, rec_b);
    expect_update(6'd10, F_5, 1'b0, "opaque commit before the response");
    respond(6'd10, cslot_a, KIND_ACCEPT_END, F_20);
    expect_update(6'd10, F_5, 1'b1, "end alone carries the committed distance");
    end_ray(6'd10);
    expect_return(6'd10, committed(rec_b), "return keeps the opaque hit");
    expect_free(6'd10);

    // an end alone waits for a cycle without a commit
    begin_ray(6'd11, F_100);
    begin_ray(6'd13, F_100);
    rec_a = record(1'b0, F_20, 1101);
    candidate(6'd11, rec_a);
    expect_request(6'd11, rec_a, cslot_a);
    fork
      begin
        candidate(6'd13, record(1'b1, F_50, 1301));
        candidate(6'd13, record(1'b1, F_40, 1302));
        candidate(6'd13, record(1'b1, F_30, 1303));
      end
      begin
        idle(2);
        respond(6'd11, cslot_a, KIND_ACCEPT_END, F_20);
      end
    join
    expect_update(6'd13, F_50, 1'b0, "stream 1");
    expect_update(6'd13, F_40, 1'b0, "stream 2");
    expect_update(6'd11, F_20, 1'b1, "accept with end between");
    expect_update(6'd13, F_30, 1'b0, "stream 3");
    end_ray(6'd11);
    end_ray(6'd13);
    expect_return(6'd11, committed(rec_a), "return of slot 11");
    expect_return(6'd13, committed(record(1'b1, F_30, 1303)), "return of slot 13");
    expect_free(6'd11);
    expect_free(6'd13);

    // an end alone while another ray commits every cycle: the end-only update
    // leaves as a commit update would, and one candidate of the stream holds
    begin_ray(6'd14, F_100);
    begin_ray(6'd15, F_100);
    rec_a = record(1'b0, F_20, 1401);
    candidate(6'd14, rec_a);
    expect_request(6'd14, rec_a, cslot_a);
    rec_b = record(1'b1, F_5, 1402);
    candidate(6'd14, rec_b);
    expect_update(6'd14, F_5, 1'b0, "opaque commit on slot 14");
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          candidate(6'd15, record(1'b1, 32'h4280_0000 - 32'(k << 18), 1500 + k));
        end
      end
      begin
        idle(5);
        response_cycle = cycle;
        respond(6'd14, cslot_a, KIND_ACCEPT_END, F_20);
      end
    join
    idle(6);
    begin
      int stream_seen = 0;
      int end_seen = 0;
      logic [31:0] last_t = F_100;
      check(updates.size() == 13, $sformatf("twelve commits and one end, saw %0d updates",
                                            updates.size()));
      check(update_cycles.size() == 13 && update_cycles[12] == update_cycles[0] + 12,
            $sformatf("an update in every cycle: %p", update_cycles));
      for (int k = 0; k < updates.size(); k++) begin
        if (updates[k].slot == 6'd14) begin
          end_seen++;
          check(updates[k].t == F_5 && updates[k].end_search,
                "end alone carries the committed distance");
          check(update_cycles[k] == response_cycle + 3,
                $sformatf("end alone %0d cycles after its response, bound 3",
                          update_cycles[k] - response_cycle));
        end else begin
          check(updates[k].slot == 6'd15 && !updates[k].end_search
                && updates[k].t == 32'h4280_0000 - 32'(stream_seen << 18),
                $sformatf("stream commit %0d in order", stream_seen));
          stream_seen++;
        end
      end
      check(end_seen == 1 && stream_seen == 12, "every stream commit and one end");
    end
    updates.delete();
    update_cycles.delete();
    end_ray(6'd14);
    end_ray(6'd15);
    expect_return(6'd14, committed(rec_b), "return of slot 14");
    expect_return(6'd15, committed(record(1'b1, 32'h4280_0000 - 32'(11 << 18), 1511)),
                  "return of slot 15");
    expect_free(6'd14);
    expect_free(6'd15);

    // a candidate in its ray's end word is processed first
    begin_ray(6'd21, F_100);
    rec_a = record(1'b1, F_30, 2101);
    send(1'b1, 6'd21, rec_a, 1'b0, '0, '0, 1'b1, 6'd21, handshake);
    expect_update(6'd21, F_30, 1'b0, "candidate in the end's word commits");
    expect_return(6'd21, committed(rec_a), "return holds the candidate of the end's word");
    expect_free(6'd21);

    begin_ray(6'd22, F_100);
    rec_a = record(1'b0, F_30, 2201);
    send(1'b1, 6'd22, rec_a, 1'b0, '0, '0, 1'b1, 6'd22, handshake);
    expect_request(6'd22, rec_a, cslot_a);
    idle(4);
    check(returns.size() == 0, "return waits for the response of the end's word");
    respond(6'd22, cslot_a, KIND_ACCEPT, F_30);
    expect_update(6'd22, F_30, 1'b0, "accept of the end's word commits");
    expect_return(6'd22, committed(rec_a), "return holds the accept");
    expect_free(6'd22);

    // a candidate in a later word than its ray's end is a protocol error
    begin_ray(6'd23, F_100);
    rec_a = record(1'b1, F_30, 2301);
    candidate(6'd23, rec_a);
    expect_update(6'd23, F_30, 1'b0, "commit before the end");
    perrs_before = perrs;
    culls_before = culls;
    end_ray(6'd23);
    candidate(6'd23, record(1'b1, F_10, 2302));
    idle(4);
    check(perrs == perrs_before + 1 && last_perr_code == ERR_CAND_SLOT
          && last_perr_slot == 6'd23, "candidate after its ray's end is an error");
    check(culls == culls_before, "candidate after the end is not a cull");
    expect_no_update("candidate after the end sends nothing");
    expect_return(6'd23, committed(rec_a), "return keeps the hit before the end");
    expect_free(6'd23);

    // a candidate held behind an accept compares with the accept's distance
    begin_ray(6'd16, F_100);
    rec_a = record(1'b0, F_10, 1601);
    candidate(6'd16, rec_a);
    expect_request(6'd16, rec_a, cslot_a);
    culls_before = culls;
    fork
      candidate(6'd16, record(1'b1, F_20, 1602));
      respond(6'd16, cslot_a, KIND_ACCEPT, F_10);
    join
    expect_update(6'd16, F_10, 1'b0, "accept goes first");
    expect_no_update("held candidate is not closer than the accept");
    check(culls == culls_before + 1, "held candidate is culled");
    end_ray(6'd16);
    expect_return(6'd16, committed(rec_a), "return keeps the accept");
    expect_free(6'd16);

    // an accept read beside a commit compares with the commit's distance
    begin_ray(6'd17, F_100);
    rec_a = record(1'b0, F_10, 1701);
    candidate(6'd17, rec_a);
    expect_request(6'd17, rec_a, cslot_a);
    rec_b = record(1'b1, F_5, 1702);
    fork
      candidate(6'd17, rec_b);
      begin
        idle(1);
        respond(6'd17, cslot_a, KIND_ACCEPT, F_10);
      end
    join
    expect_update(6'd17, F_5, 1'b0, "candidate commits first");
    expect_no_update("accept is not closer than the commit");
    end_ray(6'd17);
    expect_return(6'd17, committed(rec_b), "return keeps the candidate");
    expect_free(6'd17);

    // back-pressure on the any-hit queue and a fifth candidate
    begin_ray(6'd20, F_100);
    ahq_ready = 1'b0;
    rec_a = record(1'b0, F_50, 2001);
    candidate(6'd20, rec_a);
    candidate(6'd20, record(1'b0, F_40, 2002));
    candidate(6'd20, record(1'b0, F_30, 2003));
    candidate(6'd20, record(1'b0, F_20, 2004));
    fork
      candidate(6'd20, record(1'b0, F_10, 2005));
      idle(8);
    join_any
    check(requests.size() == 0, "queue held while ahq_ready is low");
    ahq_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      expect_request(6'd20, record(1'b0, k == 0 ? F_50 : k == 1 ? F_40 : k == 2 ? F_30 : F_20,
                                    2001 + k), cslot_a);
      check(cslot_a == CSLOT_W'(k), "candidate slots in order");
    end
    idle(6);
    check(requests.size() == 0, "fifth candidate waits for a candidate slot");
    respond(6'd20, 2'd2, KIND_IGNORE, F_30);
    expect_request(6'd20, record(1'b0, F_10, 2005), cslot_a);
    check(cslot_a == 2'd2, "fifth candidate takes the freed slot");
    wait (xb_valid == 1'b0);
    respond(6'd20, 2'd0, KIND_ACCEPT, F_50);
    respond(6'd20, 2'd1, KIND_ACCEPT, F_40);
    respond(6'd20, 2'd2, KIND_ACCEPT, F_10);
    respond(6'd20, 2'd3, KIND_ACCEPT, F_20);
    expect_update(6'd20, F_50, 1'b0, "accept 1");
    expect_update(6'd20, F_40, 1'b0, "accept 2");
    expect_update(6'd20, F_10, 1'b0, "accept 3");
    end_ray(6'd20);
    expect_no_update("farther accept does not commit");
    expect_return(6'd20, committed(record(1'b0, F_10, 2005)), "return after five");
    expect_free(6'd20);

    // back-pressure on returns: order and release
    ret_ready = 1'b0;
    begin_ray(6'd30, F_100);
    begin_ray(6'd31, F_100);
    begin_ray(6'd32, F_100);
    rec_c = record(1'b1, F_3, 3101);
    candidate(6'd31, rec_c);
    end_ray(6'd32);
    end_ray(6'd31);
    end_ray(6'd30);
    idle(10);
    check(returns.size() == 0, "nothing returns while ret_ready is low");
    ret_ready = 1'b1;
    expect_return(6'd32, '0, "oldest first");
    expect_return(6'd31, committed(rec_c), "second");
    expect_return(6'd30, '0, "third");
    expect_free(6'd32);
    expect_free(6'd31);
    expect_free(6'd30);
    updates.delete();
    update_cycles.delete();

    // a slot reused for hit, hit, miss
    for (int k = 0; k < 3; k++) begin
      begin_ray(6'd40, F_100);
      if (k < 2) begin
        rec_a = record(1'b1, k == 0 ? F_7 : F_5, 4000 + k);
        candidate(6'd40, rec_a);
      end
      end_ray(6'd40);
      expect_return(6'd40, k < 2 ? committed(rec_a) : '0, "slot reuse");
      expect_free(6'd40);
    end
    updates.delete();
    update_cycles.delete();

    // one word per cycle into a full pipeline
    begin_ray(6'd50, F_100);
    for (int k = 0; k < 8; k++) begin
      candidate(6'd50, record(1'b1, 32'h4200_0000 - 32'(k << 16), 5000 + k));
    end
    idle(6);
    check(updates.size() == 8, $sformatf("eight back-to-back commits, saw %0d", updates.size()));
    check(update_cycles.size() == 8 && update_cycles[7] == update_cycles[0] + 7,
          $sformatf("one update per cycle: %p", update_cycles));
    updates.delete();
    update_cycles.delete();

    idle(10);
    check(returns.size() == 0 && frees.size() == 0 && requests.size() == 0, "nothing left over");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // latency of an opaque commit without contention
  int latency_checked = 0;

  always @(negedge clk) begin
    #0.2;
    if (rst_n && xb_valid && xb_ready && xb_cand && xb_cand_rec[HIT_OPAQUE]
        && xb_cand_slot == 6'd5 && latency_checked == 0) begin
      latency_checked = 1;
      repeat (2) @(negedge clk);
      check(!du_valid, "no update two cycles after the handshake");
      @(negedge clk);
      check(du_valid, "update three cycles after the handshake");
    end
  end

endmodule
