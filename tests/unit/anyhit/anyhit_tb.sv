module anyhit_tb;

  import hitbuf_pkg::*;

  localparam int PER_BANK_RANDOM = 60;
  localparam int PER_BANK_FULL = 40;
  localparam int PER_BANK_SUSTAINED = 150;
  localparam int EVENT_DELAY = 3;
  localparam int SEND_DELAY = 4;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4685 clk = ~clk;

  // design ports
  logic [BANKS-1:0]   ahq_valid;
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
  logic                ah_req_ready;
  logic [AH_REQ_W-1:0] ah_req_data;
  logic                ah_rsp_valid;
  logic                ah_rsp_ready;
  logic [TAG_W-1:0]    ah_rsp_tag;
  logic [1:0]          ah_rsp_kind;

  logic                st_ev_req;
  logic                st_ev_ignore;
  logic                st_ev_accept;
  logic                st_ev_accept_end;
  logic                st_ev_rsp_error;
  logic                st_ev_stale;
  logic [TAG_W-1:0]    st_err_tag;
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
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  // failures
  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endtask

  // stimulus settings, changed only at the falling edge
  int bank_percent = 100;
  int ready_percent = 100;
  int respond_percent = 0;
  int stale_percent = 0;
  bit respond_in_order = 1'b0;

  // bank requests: slot, candidate slot and record, made up front
  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic [CSLOT_W-1:0] cslot;
    logic [REC_W-1:0]   rec;
  } request_t;

  request_t planned [BANKS][$];
  int       offered [BANKS];
  int       received [BANKS];

  task automatic plan_requests(int count);
    request_t request;
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < count; n++) begin
        request.slot = SLOT_W'(next_random());
        request.cslot = CSLOT_W'(next_random());
        request.rec = {next_random(), next_random(), next_random(), next_random()};
        planned[b].push_back(request);
      end
    end
  endtask

  // shader's view of the tags
  typedef struct packed {
    logic [1:0]         bank;
    logic [SLOT_W-1:0]  slot;
    logic [CSLOT_W-1:0] cslot;
    logic [T_W-1:0]     t;
  } entry_t;

  bit     outstanding [TAGS];
  bit     generation [TAGS];
  entry_t entries [TAGS];
  int     seen_cycle [TAGS];
  int     outstanding_count = 0;
  int     tags_in_order [$];

  // responses forced by the test sequence, sent ahead of the others
  logic [TAG_W+1:0] forced [$];

  // what the design must show, with the cycle it is due
  typedef struct packed {
    int         due;
    logic [2:0] event_kind;
    logic [TAG_W-1:0] tag;
  } event_t;

  typedef struct packed {
    int         due;
    logic [1:0] bank;
    logic [SLOT_W-1:0]  slot;
    logic [CSLOT_W-1:0] cslot;
    logic [1:0] kind;
    logic [T_W-1:0] t;
  } send_t;

  localparam logic [2:0] EVENT_STALE = 3'd4;

  event_t expected_events [$];
  send_t  expected_sends [$];

  // counts
  int requests_seen = 0;
  int responses_valid = 0;
  int responses_stale = 0;
  int kind_count [4];
  int request_events = 0;
  bit last_request_handshake = 1'b0;
  logic [AH_REQ_W-1:0] held_request;
  bit held_request_waiting = 1'b0;

  // one synchronous process: inputs are read before the edge and driven
  // with nonblocking assignments, as a register would
  always @(posedge clk) begin
    logic [TAG_W-1:0] tag;
    logic [6:0]       index;
    logic [1:0]       bank;
    request_t         request;
    entry_t           entry;
    send_t            send;
    event_t           expected;
    logic [1:0]       kind;
    bit               respond;
    int               events_high;

    if (!rst_n) begin
      ahq_valid <= '0;
      ah_req_ready <= 1'b0;
      ah_rsp_valid <= 1'b1;
      ah_rsp_tag <= 8'h00;
      ah_rsp_kind <= KIND_ACCEPT;
    end else begin

      // bank handshakes and the next offer
      for (int b = 0; b < BANKS; b++) begin
        if (ahq_valid[b] && ahq_ready[b]) begin
          offered[b]++;
        end
        if (ahq_valid[b] && !ahq_ready[b]) begin
          ahq_valid[b] <= 1'b1;
        end else if (offered[b] < planned[b].size() && chance(bank_percent)) begin
          request = planned[b][offered[b]];
          ahq_valid[b] <= 1'b1;
          ahq_slot[b] <= request.slot;
          ahq_cslot[b] <= request.cslot;
          ahq_rec[b] <= request.rec;
        end else begin
          ahq_valid[b] <= 1'b0;
        end
      end

      // request port: order per bank, tag unique, word held under back-pressure
      if (held_request_waiting && ah_req_data !== held_request) begin
        fail("request word changed while waiting for ready");
      end
      held_request_waiting = ah_req_valid && !ah_req_ready;
      held_request = ah_req_data;
      if (st_ev_req !== last_request_handshake) begin
        fail("st_ev_req does not follow the request handshake");
      end
      last_request_handshake = ah_req_valid && ah_req_ready;
      if (st_ev_req) begin
        request_events++;
      end
      if (ah_req_valid && ah_req_ready) begin
        tag = ah_req_data[143:136];
        index = tag[6:0];
        bank = ah_req_data[135:134];
        requests_seen++;
        if (received[bank] >= planned[bank].size()) begin
          fail($sformatf("bank %0d sent more requests than planned", bank));
        end else begin
          request = planned[bank][received[bank]];
          if (ah_req_data[133:0] !== {request.slot, request.rec}) begin
            fail($sformatf("bank %0d request %0d out of order or changed", bank, received[bank]));
          end
          received[bank]++;
        end
        if (outstanding[index]) begin
          fail($sformatf("tag %02x issued while index %0d is outstanding", tag, index));
        end
        if (tag[7] !== generation[index]) begin
          fail($sformatf("tag %02x has generation %0d, expected %0d", tag, tag[7], generation[index]));
        end
        outstanding[index] = 1'b1;
        outstanding_count++;
        seen_cycle[index] = cycle;
        tags_in_order.push_back(int'(index));
        entry.bank = bank;
        entry.slot = request.slot;
        entry.cslot = request.cslot;
        entry.t = request.rec[HIT_T_MSB:HIT_T_LSB];
        entries[index] = entry;
      end
      ah_req_ready <= chance(ready_percent);

      // responses: forced ones first, then random or in order
      respond = 1'b0;
      if (forced.size() > 0) begin
        {kind, tag} = forced.pop_front();
        respond = 1'b1;
      end else if (respond_in_order) begin
        while (tags_in_order.size() > 0 && !outstanding[tags_in_order[0]]) begin
          void'(tags_in_order.pop_front());
        end
        if (tags_in_order.size() > 0 && seen_cycle[tags_in_order[0]] <= cycle - 2) begin
          index = 7'(tags_in_order.pop_front());
          tag = {generation[index], index};
          kind = 2'(next_random());
          respond = 1'b1;
        end
      end else if (chance(respond_percent)) begin
        index = 7'(next_random());
        if (chance(stale_percent)) begin
          tag = {~generation[index], index};
          kind = 2'(next_random());
          respond = 1'b1;
        end else if (outstanding_count > 0) begin
          for (int step = 0; step < TAGS && !outstanding[index]; step++) begin
            index = index + 7'd1;
          end
          tag = {generation[index], index};
          kind = 2'(next_random());
          respond = 1'b1;
        end
      end

      ah_rsp_valid <= respond;
      if (respond) begin
        ah_rsp_tag <= tag;
        ah_rsp_kind <= kind;
        index = tag[6:0];
        if (outstanding[index] && tag[7] == generation[index]) begin
          responses_valid++;
          kind_count[kind]++;
          outstanding[index] = 1'b0;
          generation[index] = ~generation[index];
          outstanding_count--;
          expected.due = cycle + EVENT_DELAY;
          expected.event_kind = {1'b0, kind};
          expected.tag = tag;
          expected_events.push_back(expected);
          send.due = cycle + SEND_DELAY;
          send.bank = entries[index].bank;
          send.slot = entries[index].slot;
          send.cslot = entries[index].cslot;
          send.kind = (kind == KIND_ERROR) ? KIND_IGNORE : kind;
          send.t = entries[index].t;
          expected_sends.push_back(send);
        end else begin
          responses_stale++;
          expected.due = cycle + EVENT_DELAY;
          expected.event_kind = EVENT_STALE;
          expected.tag = tag;
          expected_events.push_back(expected);
        end
      end
    end

    // events
    events_high = int'(st_ev_ignore) + int'(st_ev_accept) + int'(st_ev_accept_end) + int'(st_ev_rsp_error) + int'(st_ev_stale);
    if (events_high > 1) begin
      fail("more than one response event in a cycle");
    end
    if (events_high == 1) begin
      if (expected_events.size() == 0) begin
        fail("response event with none expected");
      end else begin
        expected = expected_events.pop_front();
        if (expected.due != cycle) begin
          fail($sformatf("response event due at %0d", expected.due));
        end
        case (expected.event_kind)
          3'd0: if (!st_ev_ignore) fail("expected st_ev_ignore");
          3'd1: if (!st_ev_accept) fail("expected st_ev_accept");
          3'd2: if (!st_ev_accept_end) fail("expected st_ev_accept_end");
          3'd3: if (!st_ev_rsp_error) fail("expected st_ev_rsp_error");
          default: if (!st_ev_stale) fail("expected st_ev_stale");
        endcase
        if ((st_ev_stale || st_ev_rsp_error) && st_err_tag !== expected.tag) begin
          fail($sformatf("st_err_tag %02x, expected %02x", st_err_tag, expected.tag));
        end
      end
    end
    if (expected_events.size() > 0 && expected_events[0].due < cycle) begin
      fail($sformatf("response event due at %0d is missing", expected_events[0].due));
      void'(expected_events.pop_front());
    end

    // responses to the banks, in the order the responses came
    for (int b = 0; b < BANKS; b++) begin
      if (ahs_valid[b] === 1'b1) begin
        if (expected_sends.size() == 0) begin
          fail($sformatf("response to bank %0d with none expected", b));
        end else begin
          send = expected_sends.pop_front();
          if (send.due != cycle || send.bank != 2'(b)) begin
            fail($sformatf("response to bank %0d, expected bank %0d at cycle %0d", b, send.bank, send.due));
          end
          if ({ahs_slot[b], ahs_cslot[b], ahs_kind[b], ahs_t[b]} !== {send.slot, send.cslot, send.kind, send.t}) begin
            fail($sformatf("response to bank %0d carries the wrong fields", b));
          end
        end
      end else if (ahs_valid[b] !== 1'b0 && rst_n) begin
        fail($sformatf("ahs%0d_valid unknown", b));
      end
    end
    if (expected_sends.size() > 0 && expected_sends[0].due < cycle) begin
      fail($sformatf("response due at %0d to bank %0d is missing", expected_sends[0].due, expected_sends[0].bank));
      void'(expected_sends.pop_front());
    end

    cycle++;
    if (cycle > WATCHDOG) begin
      $error("BENCH FAIL: watchdog, %0d errors", errors);
      $finish;
    end
  end

  // sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (waited < limit && (outstanding_count > 0 || expected_sends.size() > 0 || expected_events.size() > 0 || forced.size() > 0
           || received[0] < planned[0].size() || received[1] < planned[1].size()
           || received[2] < planned[2].size() || received[3] < planned[3].size())) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic respond_forced(logic [TAG_W-1:0] tag, logic [1:0] kind);
    forced.push_back({kind, tag});
  endtask

  int start_cycle;
  int start_requests;
  int start_responses;
  int index_freed;
  int reissue_cycle;
  logic [TAG_W-1:0] freed_tag;

  initial begin
    for (int i = 0; i < TAGS; i++) begin
      outstanding[i] = 1'b0;
      generation[i] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      kind_count[k] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      offered[b] = 0;
      received[b] = 0;
    end

    // reset, with a response held on the port that must not be taken, also
    // in the first cycle after reset while ah_rsp_ready is still low
    wait_cycles(6);
    if (ah_rsp_ready !== 1'b0) fail("ah_rsp_ready not low in reset");
    if (ah_req_valid !== 1'b0) fail("ah_req_valid not low in reset");
    if (ahs_valid !== '0) fail("ahs valid not low in reset");
    rst_n = 1'b1;
    wait_cycles(2);
    if (ah_rsp_ready !== 1'b1) fail("ah_rsp_ready not high after reset");
    if (scan_out !== '0) fail("scan_out not tied low");

    // a stale response on an empty table
    respond_forced(8'h85, KIND_ACCEPT);
    wait_cycles(8);

    // random traffic from all banks, out-of-order responses of every kind,
    // stale responses and back-pressure on the request port
    $display("phase random");
    plan_requests(PER_BANK_RANDOM);
    bank_percent = 60;
    ready_percent = 70;
    respond_percent = 60;
    stale_percent = 10;
    wait_drained(6000);

    // every tag out: requests wait and the banks' readies fall
    $display("phase full");
    respond_percent = 0;
    stale_percent = 0;
    ready_percent = 100;
    bank_percent = 100;
    plan_requests(PER_BANK_FULL);
    wait_cycles(300);
    if (outstanding_count != TAGS) fail($sformatf("%0d tags out, expected all %0d", outstanding_count, TAGS));
    if (ahq_ready !== '0) fail($sformatf("bank readies %b with every tag out", ahq_ready));
    if (ah_req_valid !== 1'b0) fail("a request left with every tag out");

    // a duplicate response around the cycle its index is reissued, at
    // several distances, then the new request resolves as usual
    for (int distance = 1; distance <= 6; distance++) begin
      index_freed = int'(next_random() % TAGS);
      for (int step = 0; step < TAGS && !outstanding[index_freed]; step++) begin
        index_freed = (index_freed + 1) % TAGS;
      end
      freed_tag = {generation[index_freed], 7'(index_freed)};
      respond_forced(freed_tag, 2'(distance));
      reissue_cycle = cycle;
      wait_cycles(distance);
      respond_forced(freed_tag, KIND_ACCEPT);
      while (!outstanding[index_freed] && cycle < reissue_cycle + 40) begin
        wait_cycles(1);
      end
      if (!outstanding[index_freed]) fail($sformatf("index %0d was not reissued", index_freed));
      $display("duplicate %0d cycles after the response; reissue seen %0d cycles after it", distance, seen_cycle[index_freed] - reissue_cycle);
      wait_cycles(4);
    end
    if (outstanding_count != TAGS) fail("a duplicate response freed a tag");
    respond_percent = 100;
    stale_percent = 5;
    wait_drained(3000);

    // sustained: all banks offer every cycle and the shader answers in order
    $display("phase sustained");
    stale_percent = 0;
    respond_in_order = 1'b1;
    plan_requests(PER_BANK_SUSTAINED);
    wait_cycles(100);
    start_cycle = cycle;
    start_requests = requests_seen;
    start_responses = responses_valid;
    wait_cycles(400);
    $display("FIGURE requests_per_cycle %0.3f", real'(requests_seen - start_requests) / real'(cycle - start_cycle));
    $display("FIGURE responses_per_cycle %0.3f", real'(responses_valid - start_responses) / real'(cycle - start_cycle));
    if (requests_seen - start_requests < cycle - start_cycle) fail("fewer than one request per cycle");
    if (responses_valid - start_responses < cycle - start_cycle) fail("fewer than one response per cycle");
    wait_drained(2000);
    wait_cycles(10);

    // totals
    if (request_events != requests_seen) fail("st_ev_req count differs");
    $display("requests %0d, responses %0d valid (ignore %0d, accept %0d, accept-end %0d, error %0d), %0d stale",
             requests_seen, responses_valid, kind_count[0], kind_count[1], kind_count[2], kind_count[3], responses_stale);
    if (kind_count[0] == 0 || kind_count[1] == 0 || kind_count[2] == 0 || kind_count[3] == 0 || responses_stale == 0) begin
      fail("a response kind was not exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
