  // one sequence for each design-review finding that the bench can show

  int sequence_failures_before;

  // counters and the error capture start from zero, so one sequence's miss stays its own
  task automatic sequence_start(string name);
    reg_traffic_quiet = 1;
    for (int index = 0; index < COUNTERS; index++) reg_write(REG_CNT_CAND + index, 0);
    reg_write(REG_ERROR, 0);
    sequence_failures_before = model.failure_count + bench_failures;
    $display("sequence %s at cycle %0d", name, cycle);
  endtask

  task automatic sequence_done(string name);
    settle_and_check(20000);
    if (model.failure_count + bench_failures == sequence_failures_before) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  // begin rays until count of them share one bank; the others end at once
  task automatic rays_in_one_bank(int count, output logic [ID_W-1:0] ids [$]);
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] by_bank [BANKS][$];
    int bank = -1;
    while (bank < 0) begin
      begin_ray(T_FAR, id);
      by_bank[id[ID_BANK_MSB:ID_BANK_LSB]].push_back(id);
      for (int b = 0; b < BANKS; b++) begin
        if (by_bank[b].size() == count) bank = b;
      end
    end
    ids = by_bank[bank];
    for (int b = 0; b < BANKS; b++) begin
      if (b != bank) begin
        for (int i = 0; i < by_bank[b].size(); i++) send_end(by_bank[b][i]);
      end
    end
  endtask

  // hold stage C of one bank: four requests wait and a fifth closer candidate holds
  task automatic stall_bank(logic [ID_W-1:0] id, output logic [TAG_W-1:0] tags [$]);
    logic [HIT_W-1:0] hits [5];
    logic [TAG_W-1:0] tag;
    shader_auto = 0;
    for (int k = 0; k < 4; k++) begin
      hits[k] = make_hit(id, 0, T_FAR - 32'h0001_0000 * (k + 1));
      send_candidate(k, hits[k]);
    end
    for (int k = 0; k < 4; k++) begin
      wait_request(hits[k], tag);
      tags.push_back(tag);
    end
    send_candidate(0, make_hit(id, 0, T_FAR - 32'h0010_0000));
    wait_cycles(20);
  endtask

  task automatic release_bank(logic [ID_W-1:0] id, logic [TAG_W-1:0] tags [$]);
    foreach (tags[i]) respond(tags[i], KIND_IGNORE);
    send_end(id);
    shader_auto = 1;
  endtask

  // DR-1: a held candidate sees every commit to its slot from the response path
  task automatic dr01();
    logic [ID_W-1:0] ids [$];
    logic [HIT_W-1:0] hits [3];
    logic [TAG_W-1:0] tags [3];
    sequence_start("dr01");
    for (int order = 0; order < 2; order++) begin
      for (int offset = -6; offset <= 8; offset++) begin
        shader_auto = 0;
        rays_in_one_bank(3, ids);
        hits[0] = make_hit(ids[0], 0, 32'h4100_0000);
        hits[1] = make_hit(ids[1], 0, 32'h4100_0000);
        hits[2] = make_hit(ids[2], 0, 32'h4100_0000);
        for (int k = 0; k < 3; k++) send_candidate(k, hits[k]);
        for (int k = 0; k < 3; k++) wait_request(hits[k], tags[k]);
        wait_cycles(4);
        if (offset < 0) begin
          send_candidate(3, make_hit(ids[0], 1, 32'h4180_0000));
          wait_cycles(-offset);
        end
        if (order == 0) begin
          respond(tags[0], KIND_ACCEPT);
          respond(tags[1], KIND_ACCEPT);
          respond(tags[2], KIND_ACCEPT);
        end else begin
          respond(tags[1], KIND_ACCEPT);
          respond(tags[0], KIND_ACCEPT);
          respond(tags[2], KIND_ACCEPT);
        end
        if (offset >= 0) begin
          wait_cycles(offset);
          send_candidate(3, make_hit(ids[0], 1, 32'h4180_0000));
        end
        wait_cycles(30);
        foreach (ids[i]) send_end(ids[i]);
        shader_auto = 1;
        wait_cycles(20);
      end
    end
    sequence_done("dr01");
  endtask

  // DR-2: an end beside its ray's last candidate, whose port waits behind a busy bank
  task automatic dr02();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [TAG_W-1:0] tags [$];
    sequence_start("dr02");
    for (int port = 0; port < PORTS; port++) begin
      tags.delete();
      rays_in_one_bank(3, ids);
      stall_bank(ids[0], tags);
      send_candidate(1, make_hit(ids[1], 1, T_FAR - 32'h0020_0000));
      traversal_rays[ids[2]].same_cycle_end = 1;
      send_candidate(port, make_hit(ids[2], 1, T_FAR - 32'h0030_0000));
      send_candidate(port, make_hit(ids[2], 1, T_FAR - 32'h0040_0000));
      send_end(ids[2]);
      send_end(ids[1]);
      wait_cycles(40);
      release_bank(ids[0], tags);
      wait_cycles(40);
    end

    // a begin followed at once by its end, idle and behind a busy bank
    for (int trial = 0; trial < 4; trial++) begin
      begin_ray(T_FAR, id);
      send_end(id);
      wait_cycles(trial);
    end
    tags.delete();
    rays_in_one_bank(1, ids);
    stall_bank(ids[0], tags);
    for (int trial = 0; trial < 8; trial++) begin
      begin_ray(T_FAR, id);
      send_end(id);
    end
    release_bank(ids[0], tags);
    sequence_done("dr02");
  endtask

  // DR-3: one slot reused for hit, hit, miss; a ray whose only hit is an accept
  task automatic dr03();
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    int uses = 0;
    sequence_start("dr03");
    reg_write(REG_CTRL, {9'b0, 7'd1, 15'b0, 1'b1});
    while (uses < 6) begin
      begin_ray(T_FAR, id);
      if (id[ID_BANK_MSB:ID_BANK_LSB] != 0) begin
        if (rng.chance(50)) send_candidate(rng.below(PORTS), make_hit(id, 1, 32'h4200_0000));
        send_end(id);
        continue;
      end
      model.expect_true(id == 0, cycle, $sformatf("limit 1 gave bank 0 the ID %02x", id));
      case (uses)
        0, 1, 4: send_candidate(uses % PORTS, make_hit(id, 1, 32'h4200_0000 + uses));
        3: begin
          shader_auto = 0;
          hit = make_hit(id, 0, 32'h4300_0000);
          send_candidate(2, hit);
          wait_request(hit, tag);
          respond(tag, KIND_ACCEPT);
          shader_auto = 1;
        end
        default: ;
      endcase
      send_end(id);
      uses++;
      wait_cycles(30);
    end
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    sequence_done("dr03");
  endtask

  // DR-4: a candidate for an idle bank does not wait behind one for a busy bank
  task automatic dr04();
    logic [ID_W-1:0] busy [$];
    logic [ID_W-1:0] idle_ids [$];
    logic [ID_W-1:0] id;
    logic [TAG_W-1:0] tags [$];
    logic [HIT_W-1:0] hit;
    longint sent;
    sequence_start("dr04");
    rays_in_one_bank(2, busy);
    while (idle_ids.size() == 0) begin
      begin_ray(T_FAR, id);
      if (id[ID_BANK_MSB:ID_BANK_LSB] != busy[0][ID_BANK_MSB:ID_BANK_LSB]) idle_ids.push_back(id);
      else send_end(id);
    end
    stall_bank(busy[0], tags);
    send_candidate(1, make_hit(busy[1], 1, T_FAR - 32'h0020_0000));
    wait_cycles(3);
    hit = make_hit(idle_ids[0], 1, T_FAR - 32'h0020_0000);
    update_cycle.delete(idle_ids[0]);
    send_candidate(1, hit);
    sent = cycle;
    wait_cycles(30);
    model.expect_true(cand_current[1] == null, cycle, "the idle bank's candidate waited behind the busy bank's");
    model.expect_true(update_cycle.exists(idle_ids[0]) && update_cycle[idle_ids[0]] - cand_taken_cycle[1] <= 7, cycle,
                      "the idle bank's candidate did not commit within 7 cycles");
    send_end(idle_ids[0]);
    send_end(busy[1]);
    release_bank(busy[0], tags);
    sequence_done("dr04");
  endtask

  // DR-5: four candidates, four commits, a begin, an end and a return per cycle
  task automatic dr05_window(string where);
    longint first;
    traffic_mode = MODE_WORKLOAD;
    workload_non_opaque = 0;
    begins_on = 1;
    traffic_on = 1;
    first = model.counts[CNT_CAND];
    while (model.counts[CNT_CAND] == first) @(posedge clk);
    wait_cycles(128);
    @(negedge clk);
    window_clear();
    window_on = 1;
    wait_cycles(256);
    @(negedge clk);
    window_on = 0;
    model.expect_true(window_cand == 4 * window_cycles, cycle,
                      $sformatf("dr05, %s: %0d candidates in %0d cycles", where, window_cand, window_cycles));
    model.expect_true(window_update == 4 * window_cycles, cycle,
                      $sformatf("dr05, %s: %0d commits in %0d cycles", where, window_update, window_cycles));
    model.expect_true(window_ret == window_cycles, cycle,
                      $sformatf("dr05, %s: %0d returns in %0d cycles", where, window_ret, window_cycles));
  endtask

  // the workload's rays leave while other rays stay open
  task automatic dr05_stop();
    longint start = cycle;
    bit busy = 1;
    begins_on = 0;
    while (busy) begin
      @(posedge clk);
      busy = begin_queue.size() > 0 || ray_beg_valid || end_queue.size() > 0 || returns_waiting() > 0;
      for (int b = 0; b < BANKS; b++) busy |= bank_feed[b].size() > 0;
      for (int p = 0; p < PORTS; p++) busy |= !port_is_free(p);
      if (cycle - start > 5000) begin
        bench_fail("dr05: the workload's rays did not leave within 5000 cycles");
        break;
      end
    end
    traffic_on = 0;
    traffic_mode = MODE_IDLE;
    wait_cycles(20);
  endtask

  // the workload needs four slots per bank, so it runs once on the lowest
  // slots and then on every group of four, with an open ray in every other slot
  task automatic dr05();
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] group [$];
    sequence_start("dr05");
    dr05_window("lowest slots");
    drain(20000);
    traffic_mode = MODE_IDLE;
    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin_ray(T_FAR, id);
    for (int low = 0; low < RAYS_PER_BANK; low += 4) begin
      group.delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = low; s < low + 4; s++) group.push_back({2'(b), 6'(s)});
      end
      foreach (group[i]) send_end(group[i]);
      dr05_stop();
      dr05_window($sformatf("slots %0d to %0d", low, low + 3));
      dr05_stop();
      begin_each(group, $sformatf("dr05, slots %0d to %0d held again", low, low + 3));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < RAYS_PER_BANK; s++) send_end({2'(b), 6'(s)});
    end
    sequence_done("dr05");
  endtask

  // DR-6: a committing accept as the last pending response, just after the end
  task automatic dr06();
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    sequence_start("dr06");
    for (int offset = -2; offset <= 8; offset++) begin
      shader_auto = 0;
      begin_ray(T_FAR, id);
      send_candidate(0, make_hit(id, 1, 32'h4400_0000));
      hit = make_hit(id, 0, 32'h4300_0000);
      send_candidate(1, hit);
      wait_request(hit, tag);
      if (offset < 0) begin
        respond(tag, (offset == -1) ? KIND_ACCEPT_END : KIND_ACCEPT);
        wait_cycles(-offset);
        send_end(id);
      end else begin
        send_end(id);
        while (end_queue.size() > 0 || ray_end_valid) @(posedge clk);
        wait_cycles(offset);
        respond(tag, (offset % 3 == 2) ? KIND_ACCEPT_END : KIND_ACCEPT);
      end
      shader_auto = 1;
      wait_cycles(30);
    end
    sequence_done("dr06");
  endtask

  // DR-7: kind 3 on live tags frees them; more than 128 such responses
  task automatic dr07();
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    sequence_start("dr07");
    knob_kind_weight[0] = 0;
    knob_kind_weight[1] = 0;
    knob_kind_weight[2] = 0;
    knob_kind_weight[3] = 1;
    knob_rsp_latency_min = 0;
    knob_rsp_latency_max = 4;
    shader_auto = 1;
    for (int r = 0; r < 36; r++) begin
      begin_ray(T_FAR, id);
      for (int k = 0; k < 4; k++) send_candidate(k, make_hit(id, 0, T_FAR - 32'h0001_0000 * (k + 1)));
      send_end(id);
    end
    drain(20000);
    shader_defaults();
    sequence_done("dr07");
  endtask

  // DR-8: a duplicate response around the cycle its index is reissued
  task automatic dr08();
    logic [ID_W-1:0] ids [36];
    logic [TAG_W-1:0] tag;
    sequence_start("dr08");
    shader_auto = 0;
    for (int r = 0; r < 36; r++) begin_ray(T_FAR, ids[r]);
    for (int r = 0; r < 36; r++) begin
      for (int k = 0; k < 4; k++) send_candidate(k, make_hit(ids[r], 0, T_FAR - 32'h0001_0000 * (4 * r + k + 1)));
    end
    wait_cycles(600);
    model.expect_true(model.outstanding_tags == TAGS, cycle, "dr08: not every tag is out");
    for (int offset = 0; offset < 8; offset++) begin
      tag = shader_waiting[rng.below(shader_waiting.size())].tag;
      respond(tag, (offset % 2 == 0) ? KIND_ACCEPT : KIND_IGNORE);
      wait_cycles(offset);
      respond(tag, KIND_ACCEPT);
      wait_cycles(20);
    end
    for (int r = 0; r < 36; r++) send_end(ids[r]);
    knob_rsp_latency_min = 0;
    knob_rsp_latency_max = 20;
    shader_auto = 1;
    drain(20000);
    shader_defaults();
    sequence_done("dr08");
  endtask

  // requests on new rays until one takes the given tag index; the tag search takes the
  // lowest free index, so the others stay outstanding and hold the indices below it
  logic [ID_W-1:0] filler_rays [$];
  logic [TAG_W-1:0] filler_tags [$];

  task automatic request_on_index(logic [6:0] index, output logic [ID_W-1:0] id, output logic [TAG_W-1:0] tag,
                                  output logic [31:0] t);
    logic [HIT_W-1:0] hit;
    for (int attempt = 0; attempt < TAGS; attempt++) begin
      begin_ray(T_FAR, id);
      t = 32'h4600_0000 - 32'h0001_0000 * attempt;
      hit = make_hit(id, 0, t);
      send_candidate(attempt % PORTS, hit);
      wait_request(hit, tag);
      if (tag[6:0] == index) return;
      filler_rays.push_back(id);
      filler_tags.push_back(tag);
    end
    bench_fail($sformatf("tag index %0d was not issued again within %0d requests", index, TAGS));
  endtask

  // the protocol model's late duplicate: a response held back while its index is
  // issued once more is stale, and after two more issues it answers the newest request
  task automatic late_duplicate();
    logic [ID_W-1:0] first_ray;
    logic [ID_W-1:0] second_ray;
    logic [ID_W-1:0] third_ray;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] held_tag;
    logic [TAG_W-1:0] tag;
    logic [1:0] held_kind;
    logic [31:0] t;
    logic [31:0] value;
    sequence_start("late_duplicate");
    for (int round = 0; round < 2; round++) begin
      held_kind = (round == 0) ? KIND_ACCEPT_END : KIND_ACCEPT;
      shader_auto = 0;
      filler_rays.delete();
      filler_tags.delete();

      // R1 answered once, its copy held back
      begin_ray(T_FAR, first_ray);
      hit = make_hit(first_ray, 0, 32'h4300_0000);
      send_candidate(0, hit);
      wait_request(hit, held_tag);
      respond(held_tag, KIND_ACCEPT);
      send_end(first_ray);
      wait_cycles(20);

      // first reissue: the copy is stale, dropped with code 4, and R2 stays outstanding
      request_on_index(held_tag[6:0], second_ray, tag, t);
      model.expect_true(tag === (held_tag ^ 8'h80), cycle,
                        $sformatf("late duplicate: index %0d issued again with tag %02x, expected %02x",
                                  held_tag[6:0], tag, held_tag ^ 8'h80));
      reg_write(REG_ERROR, 0);
      update_cycle.delete(second_ray);
      respond(held_tag, held_kind);
      wait_cycles(30);
      reg_read(REG_ERROR, value);
      model.expect_true(value === {1'b1, 3'b0, ERR_RSP_STALE, 16'b0, held_tag}, cycle,
                        $sformatf("late duplicate within one reissue: ERROR reads %08x, code 4 on tag %02x expected",
                                  value, held_tag));
      model.expect_true(!update_cycle.exists(second_ray), cycle,
                        "late duplicate within one reissue acted on the reissued request");
      model.expect_true(model.tag_is_live(tag), cycle, "late duplicate within one reissue freed the reissued tag");
      respond(tag, KIND_IGNORE);
      send_end(second_ray);

      // second reissue: the copy matches R3 and is taken as its answer
      request_on_index(held_tag[6:0], third_ray, tag, t);
      model.expect_true(tag === held_tag, cycle,
                        $sformatf("late duplicate: index %0d issued twice more with tag %02x, expected %02x",
                                  held_tag[6:0], tag, held_tag));
      reg_write(REG_ERROR, 0);
      update_cycle.delete(third_ray);
      respond(held_tag, held_kind);
      wait_cycles(30);
      reg_read(REG_ERROR, value);
      model.expect_true(value === 0, cycle,
                        $sformatf("late duplicate after two reissues: ERROR reads %08x, no error expected", value));
      model.expect_true(update_cycle.exists(third_ray) && update_t[third_ray] === t, cycle,
                        $sformatf("late duplicate after two reissues: ray %02x did not commit t %08x", third_ray, t));
      if (held_kind == KIND_ACCEPT_END) begin
        model.expect_true(traversal_rays.exists(third_ray) && traversal_rays[third_ray].saw_end_update, cycle,
                          $sformatf("late duplicate after two reissues: ray %02x did not enter end-search", third_ray));
      end

      // the shader's own answer to R3 now finds its tag freed
      reg_write(REG_ERROR, 0);
      respond(held_tag, KIND_IGNORE);
      wait_cycles(30);
      reg_read(REG_ERROR, value);
      model.expect_true(value === {1'b1, 3'b0, ERR_RSP_STALE, 16'b0, held_tag}, cycle,
                        $sformatf("answer after a taken duplicate: ERROR reads %08x, code 4 on tag %02x expected",
                                  value, held_tag));
      send_end(third_ray);
      foreach (filler_tags[i]) respond(filler_tags[i], KIND_IGNORE);
      foreach (filler_rays[i]) send_end(filler_rays[i]);
      shader_auto = 1;
      wait_cycles(40);
    end
    sequence_done("late_duplicate");
  endtask

  // DR-12: an end-only update and another commit in one cycle of one bank
  task automatic dr12();
    logic [ID_W-1:0] ids [$];
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    sequence_start("dr12");
    for (int offset = -8; offset <= 6; offset++) begin
      shader_auto = 0;
      rays_in_one_bank(2, ids);
      hit = make_hit(ids[0], 0, 32'h4300_0000);
      send_candidate(0, hit);
      send_candidate(0, make_hit(ids[0], 1, 32'h4200_0000));
      wait_request(hit, tag);
      wait_cycles(10);
      if (offset < 0) begin
        for (int k = 0; k < 12; k++) send_candidate(1, make_hit(ids[1], 1, 32'h4400_0000 - 32'h0001_0000 * k));
        wait_cycles(-offset);
        respond(tag, KIND_ACCEPT_END);
      end else begin
        respond(tag, KIND_ACCEPT_END);
        wait_cycles(offset);
        for (int k = 0; k < 12; k++) send_candidate(1, make_hit(ids[1], 1, 32'h4400_0000 - 32'h0001_0000 * k));
      end
      send_end(ids[0]);
      send_end(ids[1]);
      shader_auto = 1;
      wait_cycles(40);
    end
    sequence_done("dr12");
  endtask

  // DR-13: scan enable high for a while: no macro access, normal function after both resets
  task automatic dr13();
    sequence_start("dr13");
    traversal_defaults();
    shader_defaults();
    run_random(400);
    drain(20000);
    @(negedge clk);
    scan_en = 1;
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      scan_in = {rng.next32(), rng.next32()};
    end
    scan_en = 0;
    scan_in = 0;
    fork
      pulse_rst(reset_min_cycles());
      pulse_reg_rst(5);
    join
    wait_cycles(4);
    run_random(600);
    traffic_mode = MODE_RANDOM;
    sequence_done("dr13");
    traffic_mode = MODE_IDLE;
  endtask

  // DR-14: the limit lowered during traffic; candidates and ends above it
  task automatic dr14();
    logic [31:0] value;
    sequence_start("dr14");
    traversal_defaults();
    shader_defaults();
    fork
      run_random(1500);
      begin
        wait_cycles(300);
        reg_write(REG_CTRL, {9'b0, 7'd3, 15'b0, 1'b1});
        wait_cycles(600);
      end
    join
    drain(20000);
    traffic_mode = MODE_IDLE;
    send_candidate(2, make_hit(idle_id(0, 60), 1, 32'h4000_0000));
    send_candidate(3, make_hit(idle_id(3, 63), 0, 32'h4000_0000));
    wait_cycles(20);
    ray_end_now(idle_id(1, 62));
    wait_cycles(40);
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    sequence_done("dr14");
  endtask

  // DR-15: rst_n during a register access serves it once
  task automatic dr15();
    sequence_start("dr15");
    for (int offset = 0; offset < 60; offset += 7) access_with_reset(1, 0, offset, 0);
    sequence_done("dr15");
  endtask

  // DR-16: -0.0 is +0.0; +Inf is legal; negative and NaN are errors
  task automatic dr16();
    logic [ID_W-1:0] id;
    sequence_start("dr16");
    begin_ray(T_FAR, id);
    send_candidate(0, make_hit(id, 1, 32'h8000_0000));
    wait_cycles(3);
    send_candidate(0, make_hit(id, 1, 32'h0000_0000));
    send_end(id);
    begin_ray(T_FAR, id);
    send_candidate(1, make_hit(id, 1, 32'h0000_0000));
    wait_cycles(3);
    send_candidate(1, make_hit(id, 1, 32'h8000_0000));
    send_end(id);
    begin_ray(T_INF, id);
    send_candidate(2, make_hit(id, 1, T_INF));
    wait_cycles(3);
    send_candidate(2, make_hit(id, 1, 32'h7f7f_ffff));
    send_end(id);
    begin_ray(T_FAR, id);
    send_candidate(3, make_hit(id, 1, 32'hbf80_0000));
    send_candidate(3, make_hit(id, 1, 32'h7fc0_0001));
    send_candidate(3, make_hit(id, 1, 32'hff80_0000));
    send_candidate(3, make_hit(id, 0, 32'h8000_0000));
    send_end(id);
    sequence_done("dr16");
  endtask

  // a candidate that does not commit never holds: ten dropped or culled
  // candidates of one bank, one per cycle on one port, then a closer one
  // whose update still comes within 7 cycles
  task automatic no_hold();
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] unused;
    logic [31:0] t;
    longint start;
    sequence_start("no_hold");
    for (int port = 0; port < PORTS; port++) begin
      begin_ray(32'h4400_0000, id);
      unused = {id[ID_BANK_MSB:ID_BANK_LSB], 6'(RAYS_PER_BANK - 1)};
      wait_cycles(12);
      for (int k = 0; k < 10; k++) begin
        case ((k + port) % 5)
          0: t = 32'hbf80_0000;
          1: t = 32'h7fc0_0000;
          2: t = 32'hff80_0000;
          3: t = 32'h4500_0000;
          default: t = 32'h4300_0000;
        endcase
        send_candidate(port, make_hit(((k + port) % 5 == 4) ? unused : id, rng.chance(50), t));
      end
      update_cycle.delete(id);
      send_candidate(port, make_hit(id, 1, 32'h4300_0000));
      wait_port_empty(port);
      start = cand_taken_cycle[port];
      while (!update_cycle.exists(id) && cycle - start < 100) @(posedge clk);
      model.expect_true(update_cycle.exists(id) && update_cycle[id] - start <= 7, cycle,
                        $sformatf("no_hold: the candidate behind ten dropped ones took %0d cycles to its update",
                                  update_cycle.exists(id) ? update_cycle[id] - start : 100));
      send_end(id);
      wait_cycles(30);
    end
    sequence_done("no_hold");
  endtask

  // rv1: a late end-of-search update and the next ray on the same ID
  task automatic rv1();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    sequence_start("rv1");
    reg_write(REG_CTRL, {9'b0, 7'd2, 15'b0, 1'b1});
    for (int trial = 0; trial < 4; trial++) begin
      shader_auto = 0;
      rays_in_one_bank(2, ids);
      hit = make_hit(ids[0], 0, 32'h4300_0000);
      send_candidate(0, hit);
      send_candidate(0, make_hit(ids[0], 1, 32'h4200_0000));
      wait_request(hit, tag);
      wait_cycles(10);
      for (int k = 0; k < 40; k++) send_candidate(1 + k % 3, make_hit(ids[1], 1, 32'h4600_0000 - 32'h0001_0000 * k));
      wait_cycles(6 + trial);
      respond(tag, KIND_ACCEPT_END);
      send_end(ids[0]);
      shader_auto = 1;
      for (int r = 0; r < 6; r++) begin
        begin_ray(T_FAR, id);
        send_candidate(3, make_hit(id, 1, 32'h4500_0000));
        send_end(id);
      end
      send_end(ids[1]);
      wait_cycles(60);
    end
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    sequence_done("rv1");
  endtask

  // rv2: a ray above a lowered limit keeps committing
  task automatic rv2();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] high;
    sequence_start("rv2");
    high = 0;
    while (high[ID_BANK_LSB-1:0] < 9) begin
      begin_ray(T_FAR, id);
      ids.push_back(id);
      if (id[ID_BANK_LSB-1:0] >= 9) high = id;
    end
    reg_write(REG_CTRL, {9'b0, 7'd4, 15'b0, 1'b1});
    for (int k = 0; k < 6; k++) send_candidate(k % PORTS, make_hit(high, 1, 32'h4400_0000 - 32'h0010_0000 * k));
    foreach (ids[i]) if (ids[i] != high) send_end(ids[i]);
    for (int r = 0; r < 12; r++) begin
      begin_ray(T_FAR, id);
      model.expect_true(id[ID_BANK_LSB-1:0] < 4, cycle, $sformatf("rv2: ID %02x above the lowered limit", id));
      send_end(id);
    end
    wait_cycles(20);
    send_candidate(0, make_hit(high, 1, 32'h3f00_0000));
    send_end(high);
    wait_cycles(60);
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    sequence_done("rv2");
  endtask

  // rv4: rst_n with requests out; the shader drops them and new tags work
  task automatic rv4();
    sequence_start("rv4");
    traversal_defaults();
    shader_defaults();
    knob_opaque_percent = 10;
    knob_rsp_latency_min = 200;
    knob_rsp_latency_max = 400;
    run_random(600);
    model.expect_true(model.outstanding_tags > 0, cycle, "rv4: no request out at the reset");
    pulse_rst(reset_min_cycles());
    shader_defaults();
    knob_opaque_percent = 10;
    run_random(800);
    traffic_mode = MODE_RANDOM;
    sequence_done("rv4");
    traffic_mode = MODE_IDLE;
  endtask

  // rv5: a short rst_n alone in each phase of a register access
  task automatic rv5();
    sequence_start("rv5");
    for (int offset = 1; offset < 90; offset += 11) access_with_reset(1, 0, offset, offset % 2);
    sequence_done("rv5");
  endtask

  // rv6: both output readies toggled every cycle
  task automatic rv6();
    sequence_start("rv6");
    traversal_defaults();
    shader_defaults();
    knob_opaque_percent = 30;
    knob_rsp_latency_min = 0;
    knob_rsp_latency_max = 6;
    knob_req_ready_mode = READY_TOGGLE;
    knob_ret_ready_mode = READY_TOGGLE;
    run_random(1500);
    traffic_mode = MODE_RANDOM;
    sequence_done("rv6");
    traffic_mode = MODE_IDLE;
    shader_defaults();
  endtask

  // a repeated end of a finished ray reaches bank 0 ahead of the next begin on
  // its ID, so it is dropped with code 3 and the next ray runs on. The end
  // waits in stage C beside a fifth non-opaque candidate of the other ray,
  // and the begin sits right behind it until a candidate slot frees. The
  // offset moves the fifth candidate against the end, so that in some trial
  // both share one command word.
  task automatic stale_end();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] stalled;
    logic [ID_W-1:0] reused;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tags [$];
    logic [TAG_W-1:0] tag;
    sequence_start("stale_end");
    shader_auto = 0;
    stalled = idle_id(0, 0);
    reused = idle_id(0, 1);

    // with the limit at 2, eight rays hold every slot that can be offered
    reg_write(REG_CTRL, {9'b0, 7'd2, 15'b0, 1'b1});
    for (int r = 0; r < 2 * BANKS; r++) begin
      begin_ray(T_FAR, id);
      ids.push_back(id);
    end
    model.expect_true(stalled inside {ids} && reused inside {ids}, cycle,
                      "stale_end: the limit of 2 did not give slots 0 and 1 of bank 0");

    // four requests of the stalled ray stay unanswered
    for (int k = 0; k < CAND_SLOTS; k++) begin
      hit = make_hit(stalled, 0, T_FAR - 32'h0001_0000 * (k + 1));
      send_candidate(k, hit);
      wait_request(hit, tag);
      tags.push_back(tag);
    end
    send_end(reused);
    wait_cycles(40);

    for (int offset = 0; offset < 5; offset++) begin
      send_candidate(0, make_hit(stalled, 1, T_FAR + 32'h0080_0000));
      send_end(reused);
      wait_cycles(offset);
      hit = make_hit(stalled, 0, T_FAR - 32'h0010_0000 * (offset + 1));
      send_candidate(1, hit);
      wait_cycles(12);
      begin_ray(T_FAR, id);
      model.expect_true(id == reused, cycle,
                        $sformatf("stale_end: ID %02x offered where only %02x is free", id, reused));
      wait_cycles(8);

      // a freed candidate slot lets the held word go
      respond(tags.pop_front(), KIND_IGNORE);
      wait_request(hit, tag);
      tags.push_back(tag);
      send_candidate(2, make_hit(reused, 1, T_FAR - 32'h0100_0000 - offset));
      send_end(reused);
      wait_cycles(40);
    end

    foreach (tags[i]) respond(tags[i], KIND_IGNORE);
    foreach (ids[i]) begin
      if (ids[i] != reused) send_end(ids[i]);
    end
    shader_auto = 1;
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    sequence_done("stale_end");
  endtask

  // with every slot open and returns held, bank 0's rays end from slot 63
  // down to 0. The first ones finish as they end and fill the return path; the
  // rest wait, all ready, and then finish from slot 0 upward, since no ready
  // slot lies at or above the one after the last to finish
  task automatic finish_order();
    logic [ID_W-1:0] id;
    int order [$];
    int first_low;
    bit in_order;
    longint count_at_release;
    longint start;
    sequence_start("finish_order");
    traversal_defaults();
    shader_defaults();
    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin_ray(T_FAR, id);
    knob_ret_ready_mode = READY_HELD;
    ret_release = 0;
    for (int s = RAYS_PER_BANK - 1; s >= 0; s--) send_end({2'd0, 6'(s)});
    wait_cycles(200);

    // one return at a time
    while (order.size() < RAYS_PER_BANK) begin
      count_at_release = returns_taken;
      start = cycle;
      ret_release = 1;
      while (returns_taken == count_at_release && cycle - start < 2000) @(posedge clk);
      if (returns_taken == count_at_release) begin
        bench_fail("finish_order: a held return did not leave within 2000 cycles");
        break;
      end
      @(negedge clk);
      order.push_back(int'(last_return_id[ID_BANK_LSB-1:0]));
    end

    // slots from 63 down, then from 0 up
    first_low = -1;
    foreach (order[i]) begin
      if (order[i] == 0 && first_low < 0) first_low = i;
    end
    in_order = (first_low > 0) && (order.size() == RAYS_PER_BANK);
    foreach (order[i]) begin
      if (i < first_low) in_order &= (order[i] == RAYS_PER_BANK - 1 - i);
      else in_order &= (order[i] == i - first_low);
    end
    model.expect_true(in_order, cycle, $sformatf("finish_order: bank 0 returned its slots in the order %p", order));

    knob_ret_ready_mode = READY_ALWAYS;
    ret_release = 0;
    for (int b = 1; b < BANKS; b++) begin
      for (int s = 0; s < RAYS_PER_BANK; s++) send_end({2'(b), 6'(s)});
    end
    sequence_done("finish_order");
  endtask

  task automatic test_directed();
    reset_all();
    traffic_mode = MODE_IDLE;
    reg_traffic_quiet = 1;
    dr01();
    dr02();
    dr03();
    dr04();
    dr05();
    dr06();
    dr07();
    dr08();
    late_duplicate();
    $display("SKIP dr09 dr10 dr11: layout findings, shown by the layout runs");
    dr12();
    dr13();
    dr14();
    dr15();
    dr16();
    no_hold();
    rv1();
    rv2();
    $display("SKIP rv3: layout finding");
    rv4();
    rv5();
    rv6();
    stale_end();
    seq_pipeline_progress();
    finish_order();
  endtask
