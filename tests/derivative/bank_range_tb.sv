`timescale 1ns / 1ps

// Slots at or above RAYS_PER_BANK next to live rays. Each slot k of a few is
// given a hit, then candidates and ends name slot k + 32, alone and together
// in one word, opaque and not, also while k has an any-hit request in flight.
// Every such word must be the slot error and leave ray k as it was: k still
// commits, culls and returns its own hit, and no port ever carries a slot out
// of range. Slots below RAYS_PER_BANK without a ray, before their first begin
// and after their end, give the same errors, since at 32 rays the design's
// bench names only slots out of range in its error runs.
module bank_range_tb;
  import hitbuf_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHOSEN = 4;
  localparam logic [T_W-1:0] T_MAX = 32'h4180_0000;
  localparam logic [T_W-1:0] T_FIRST = 32'h4080_0000;
  localparam logic [T_W-1:0] T_INSIDE = 32'h3f80_0000;
  localparam logic [T_W-1:0] T_ANY_HIT = 32'h4040_0000;
  localparam logic [T_W-1:0] T_FARTHER = 32'h4060_0000;
  localparam logic [T_W-1:0] T_LAST = 32'h4020_0000;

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
    .ret_ready     (1'b1),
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

  // what the ports carried, in order
  typedef struct {
    int         slot;
    logic [T_W-1:0] t;
    bit         end_search;
  } update_t;

  typedef struct {
    int         slot;
    int         cslot;
    logic [T_W-1:0] t;
  } request_t;

  typedef struct {
    int         slot;
    logic [REC_W-1:0] rec;
  } return_t;

  typedef struct {
    int         slot;
    logic [3:0] code;
  } error_t;

  update_t  updates [$];
  request_t requests [$];
  return_t  returns [$];
  error_t   errors [$];
  int       freed [$];
  int       commits = 0;
  int       culls = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (du_valid) begin
        updates.push_back('{int'(du_slot), du_t, du_end});
      end
      if (ahq_valid) begin
        requests.push_back('{int'(ahq_slot), int'(ahq_cslot), ahq_rec[HIT_T_MSB:HIT_T_LSB]});
      end
      if (ret_valid) begin
        returns.push_back('{int'(ret_slot), ret_rec});
      end
      if (st_ev_perr) begin
        errors.push_back('{int'(st_perr_slot), st_perr_code});
      end
      if (st_free_valid) begin
        freed.push_back(int'(st_free_slot));
      end
      if (st_ev_commit) begin
        commits++;
      end
      if (st_ev_cull) begin
        culls++;
      end

      // no port carries a slot out of range
      if (du_valid && du_slot >= SLOT_W'(RAYS_PER_BANK)) fail($sformatf("distance update for slot %0d", du_slot));
      if (ahq_valid && ahq_slot >= SLOT_W'(RAYS_PER_BANK)) fail($sformatf("any-hit request for slot %0d", ahq_slot));
      if (ret_valid && ret_slot >= SLOT_W'(RAYS_PER_BANK)) fail($sformatf("return for slot %0d", ret_slot));
      if (st_free_valid && st_free_slot >= SLOT_W'(RAYS_PER_BANK)) fail($sformatf("slot %0d freed", st_free_slot));
    end
  end

  // one command word, held until the bank takes it; inputs change at the
  // falling edge, and xb_ready is steady there, so words follow back to back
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

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // a candidate record: opaque flag, t, and a payload that names the step
  function automatic logic [REC_W-1:0] record(input bit opaque, input logic [T_W-1:0] t, input int step, input int slot);
    logic [REC_W-1:0] rec;
    rec = {$urandom(), $urandom(), $urandom(), $urandom()};
    rec[HIT_OPAQUE] = opaque;
    rec[HIT_T_MSB:HIT_T_LSB] = t;
    rec[15:0] = 16'(step * 64 + slot);
    return rec;
  endfunction

  // nothing but the listed errors since the marks
  int mark_updates;
  int mark_requests;
  int mark_returns;
  int mark_errors;
  int mark_freed;
  int mark_commits;
  int mark_culls;

  task automatic mark();
    mark_updates = updates.size();
    mark_requests = requests.size();
    mark_returns = returns.size();
    mark_errors = errors.size();
    mark_freed = freed.size();
    mark_commits = commits;
    mark_culls = culls;
  endtask

  task automatic expect_errors(input string what, input int slot, input logic [3:0] first, input logic [3:0] second);
    int count;
    count = (second == ERR_NONE) ? 1 : 2;
    if (errors.size() - mark_errors != count) begin
      fail($sformatf("%s: %0d protocol errors, expected %0d", what, errors.size() - mark_errors, count));
    end else begin
      if (errors[mark_errors].code != first || errors[mark_errors].slot != slot) begin
        fail($sformatf("%s: error %0d on slot %0d, expected %0d on slot %0d", what,
                       errors[mark_errors].code, errors[mark_errors].slot, first, slot));
      end
      if (count == 2 && (errors[mark_errors + 1].code != second || errors[mark_errors + 1].slot != slot)) begin
        fail($sformatf("%s: second error %0d on slot %0d, expected %0d on slot %0d", what,
                       errors[mark_errors + 1].code, errors[mark_errors + 1].slot, second, slot));
      end
    end
    if (updates.size() != mark_updates) fail($sformatf("%s: a distance update", what));
    if (requests.size() != mark_requests) fail($sformatf("%s: an any-hit request", what));
    if (returns.size() != mark_returns) fail($sformatf("%s: a return", what));
    if (freed.size() != mark_freed) fail($sformatf("%s: a slot freed", what));
    if (commits != mark_commits) fail($sformatf("%s: a commit", what));
    if (culls != mark_culls) fail($sformatf("%s: a cull", what));
  endtask

  task automatic expect_update(input string what, input int slot, input logic [T_W-1:0] t);
    if (updates.size() - mark_updates != 1) begin
      fail($sformatf("%s: %0d distance updates, expected 1", what, updates.size() - mark_updates));
    end else if (updates[mark_updates].slot != slot || updates[mark_updates].t != t || updates[mark_updates].end_search) begin
      fail($sformatf("%s: update of slot %0d to %h, expected slot %0d to %h", what,
                     updates[mark_updates].slot, updates[mark_updates].t, slot, t));
    end
    if (commits - mark_commits != 1) fail($sformatf("%s: %0d commits, expected 1", what, commits - mark_commits));
    if (errors.size() != mark_errors) fail($sformatf("%s: a protocol error", what));
  endtask

  int                chosen [CHOSEN] = '{0, 8, 19, RAYS_PER_BANK - 1};
  logic [REC_W-1:0]  last_hit [CHOSEN];
  int                step = 0;

  initial begin
    int slot;
    int other;
    int start;
    request_t request;
    logic [REC_W-1:0] rec;
    bit seen [RAYS_PER_BANK];

    period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clocks_on = 1'b1;

    if (RAYS_PER_BANK + chosen[CHOSEN - 1] >= (1 << SLOT_W)) begin
      fail($sformatf("RAYS_PER_BANK is %0d, which leaves too few slots out of range", RAYS_PER_BANK));
    end

    // reset, a candidate and an end on a slot that has had no ray, then a
    // ray in every slot
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    mark();
    send(1'b1, 3, record(1'b1, T_INSIDE, step++, 3), 1'b0, 0, 1'b1, 3);
    settle();
    expect_errors("candidate and end of slot 3 before any begin", 3, ERR_CAND_SLOT, ERR_END_SLOT);
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      send(1'b0, 0, '0, 1'b1, s, 1'b0, 0);
    end
    settle();

    // a first hit in each chosen slot
    for (int c = 0; c < CHOSEN; c++) begin
      slot = chosen[c];
      mark();
      send(1'b1, slot, record(1'b1, T_FIRST, step++, slot), 1'b0, 0, 1'b0, 0);
      settle();
      expect_update($sformatf("first hit of slot %0d", slot), slot, T_FIRST);
    end

    // the same slots 32 higher, closer than the hit
    for (int c = 0; c < CHOSEN; c++) begin
      slot = chosen[c];
      other = slot + RAYS_PER_BANK;

      mark();
      send(1'b1, other, record(1'b1, T_INSIDE, step++, other), 1'b0, 0, 1'b0, 0);
      settle();
      expect_errors($sformatf("opaque candidate for slot %0d", other), other, ERR_CAND_SLOT, ERR_NONE);

      mark();
      send(1'b1, other, record(1'b0, T_INSIDE, step++, other), 1'b0, 0, 1'b0, 0);
      settle();
      expect_errors($sformatf("any-hit candidate for slot %0d", other), other, ERR_CAND_SLOT, ERR_NONE);

      mark();
      send(1'b0, 0, '0, 1'b0, 0, 1'b1, other);
      settle();
      expect_errors($sformatf("end of slot %0d", other), other, ERR_END_SLOT, ERR_NONE);

      mark();
      send(1'b1, other, record(1'b1, T_INSIDE, step++, other), 1'b0, 0, 1'b1, other);
      settle();
      expect_errors($sformatf("candidate and end of slot %0d in one word", other), other, ERR_CAND_SLOT, ERR_END_SLOT);
    end

    // ten words with slot errors back to back take ten cycles: an error
    // holds no word
    mark();
    start = cycle;
    for (int w = 0; w < 10; w++) begin
      send(1'b1, RAYS_PER_BANK + w, record(1'b1, T_INSIDE, step++, w), 1'b0, 0, 1'b0, 0);
    end
    if (cycle - start > 11) fail($sformatf("ten words with slot errors took %0d cycles", cycle - start));
    settle();
    if (errors.size() - mark_errors != 10) fail($sformatf("ten slot errors reported as %0d", errors.size() - mark_errors));

    // a word with two errors holds for one cycle, and a begin of the slot that
    // its end names, in the word behind it, waits: the end is an error
    slot = chosen[1];
    send(1'b0, 0, '0, 1'b0, 0, 1'b1, slot);
    settle();
    mark();
    send(1'b1, RAYS_PER_BANK, record(1'b1, T_INSIDE, step++, 0), 1'b0, 0, 1'b1, slot);
    send(1'b0, 0, '0, 1'b1, slot, 1'b0, 0);
    settle();
    if (errors.size() - mark_errors != 2) begin
      fail($sformatf("a held word with two errors and a begin behind it: %0d errors, expected 2",
                     errors.size() - mark_errors));
    end
    mark();
    send(1'b1, slot, record(1'b1, T_FIRST, step++, slot), 1'b0, 0, 1'b0, 0);
    settle();
    expect_update($sformatf("first hit of slot %0d's new ray", slot), slot, T_FIRST);

    // an any-hit request of slot k in flight while slot k + 32 sends one,
    // then k's accept commits
    for (int c = 0; c < CHOSEN; c++) begin
      slot = chosen[c];
      other = slot + RAYS_PER_BANK;

      mark();
      send(1'b1, slot, record(1'b0, T_ANY_HIT, step++, slot), 1'b0, 0, 1'b0, 0);
      settle();
      if (requests.size() - mark_requests != 1 || requests[mark_requests].slot != slot) begin
        fail($sformatf("any-hit candidate of slot %0d: %0d requests", slot, requests.size() - mark_requests));
        continue;
      end
      request = requests[mark_requests];

      mark();
      send(1'b1, other, record(1'b0, T_INSIDE, step++, other), 1'b0, 0, 1'b0, 0);
      settle();
      expect_errors($sformatf("any-hit candidate for slot %0d beside slot %0d's request", other, slot),
                    other, ERR_CAND_SLOT, ERR_NONE);

      mark();
      @(negedge clk);
      ahs_valid = 1'b1;
      ahs_slot = SLOT_W'(request.slot);
      ahs_cslot = CSLOT_W'(request.cslot);
      ahs_kind = KIND_ACCEPT;
      ahs_t = request.t;
      @(negedge clk);
      ahs_valid = 1'b0;
      settle();
      expect_update($sformatf("accept of slot %0d", slot), slot, T_ANY_HIT);
    end

    // each chosen ray still holds its own distance: a farther hit is culled,
    // a closer one commits
    for (int c = 0; c < CHOSEN; c++) begin
      slot = chosen[c];

      mark();
      send(1'b1, slot, record(1'b1, T_FARTHER, step++, slot), 1'b0, 0, 1'b0, 0);
      settle();
      if (culls - mark_culls != 1 || updates.size() != mark_updates) begin
        fail($sformatf("farther hit of slot %0d: %0d culls, %0d updates", slot, culls - mark_culls,
                       updates.size() - mark_updates));
      end

      mark();
      rec = record(1'b1, T_LAST, step++, slot);
      last_hit[c] = rec;
      send(1'b1, slot, rec, 1'b0, 0, 1'b0, 0);
      settle();
      expect_update($sformatf("last hit of slot %0d", slot), slot, T_LAST);
    end

    // every ray ends and returns once, the chosen ones with their last hit
    mark();
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      send(1'b0, 0, '0, 1'b0, 0, 1'b1, s);
    end
    repeat (4 * RAYS_PER_BANK + SETTLE_CYCLES) @(negedge clk);
    if (returns.size() - mark_returns != RAYS_PER_BANK) begin
      fail($sformatf("%0d returns, expected %0d", returns.size() - mark_returns, RAYS_PER_BANK));
    end
    if (freed.size() - mark_freed != RAYS_PER_BANK) begin
      fail($sformatf("%0d slots freed, expected %0d", freed.size() - mark_freed, RAYS_PER_BANK));
    end
    if (errors.size() != mark_errors) fail("ends of live rays: a protocol error");
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      seen[s] = 1'b0;
    end
    for (int r = mark_returns; r < returns.size(); r++) begin
      logic [REC_W-1:0] expected;
      slot = returns[r].slot;
      if (slot >= RAYS_PER_BANK) continue;
      if (seen[slot]) fail($sformatf("slot %0d returned twice", slot));
      seen[slot] = 1'b1;
      expected = '0;
      for (int c = 0; c < CHOSEN; c++) begin
        if (chosen[c] == slot) begin
          expected = last_hit[c];
        end
      end
      if (returns[r].rec != expected) begin
        fail($sformatf("return of slot %0d: %h, expected %h", slot, returns[r].rec, expected));
      end
    end

    // every slot without its ray again: a candidate and an end of each
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      mark();
      send(1'b1, s, record(1'b1, T_INSIDE, step++, s), 1'b0, 0, 1'b1, s);
      settle();
      expect_errors($sformatf("candidate and end of slot %0d after its ray", s), s, ERR_CAND_SLOT, ERR_END_SLOT);
    end

    $display("cycles %0d, updates %0d, requests %0d, returns %0d, protocol errors %0d, commits %0d, culls %0d",
             cycle, updates.size(), requests.size(), returns.size(), errors.size(), commits, culls);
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
