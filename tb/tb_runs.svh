  // runs on the any-hit bus, the ray limit, the registers and the resets

  // a ray whose four candidate slots wait, then a fifth closer non-opaque candidate
  task automatic fifth_candidate();
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hits [5];
    logic [TAG_W-1:0] tags [5];
    int early;
    shader_auto = 0;
    begin_ray(T_FAR, id);
    for (int k = 0; k < 4; k++) begin
      hits[k] = make_hit(id, 0, T_FAR - 32'h0010_0000 * (k + 1));
      send_candidate(k, hits[k]);
    end
    for (int k = 0; k < 4; k++) wait_request(hits[k], tags[k]);
    hits[4] = make_hit(id, 0, T_FAR - 32'h0080_0000);
    send_candidate(0, hits[4]);
    wait_cycles(60);
    early = tag_of_hit(hits[4]);
    model.expect_true(early < 0, cycle, "a fifth non-opaque candidate was requested while four slots were busy");
    respond(tags[2], KIND_IGNORE);
    wait_request(hits[4], tags[4]);
    respond(tags[0], KIND_ACCEPT);
    respond(tags[4], KIND_ACCEPT);
    respond(tags[1], KIND_IGNORE);
    respond(tags[3], KIND_ACCEPT_END);
    send_end(id);
    wait_cycles(40);
    shader_auto = 1;
  endtask

  // 128 tags out and more requests waiting, answered in random order
  task automatic all_tags_out();
    logic [ID_W-1:0] ids [40];
    shader_auto = 0;
    for (int r = 0; r < 40; r++) begin_ray(T_FAR, ids[r]);
    for (int r = 0; r < 40; r++) begin
      for (int k = 0; k < 4; k++) send_candidate((r + k) % PORTS, make_hit(ids[r], 0, T_FAR - 32'h0001_0000 * (4 * r + k + 1)));
    end
    wait_cycles(800);
    model.expect_true(model.outstanding_tags == TAGS, cycle,
                      $sformatf("%0d requests out where %0d were wanted and 128 tags exist", model.outstanding_tags, 160));
    for (int r = 0; r < 40; r++) send_end(ids[r]);
    wait_cycles(100);
    model.expect_true(model.rays_in_flight() == 40, cycle, "rays returned with requests unanswered");
    knob_rsp_latency_min = 0;
    knob_rsp_latency_max = 30;
    knob_oldest_first_percent = 0;
    shader_auto = 1;
  endtask

  // every slot of every bank holds a ray three times: its four candidate slots
  // waiting and every request accepted, then one opaque commit in the other half,
  // then four requests all ignored, so each slot returns a miss from a half that
  // holds an older hit
  task automatic every_slot();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    for (int pass = 0; pass < 3; pass++) begin
      traversal_defaults();
      shader_defaults();
      knob_rsp_latency_min = 0;
      knob_rsp_latency_max = 30;
      knob_kind_weight[0] = (pass == 0) ? 0 : 1;
      knob_kind_weight[1] = (pass == 0) ? 70 : 0;
      knob_kind_weight[2] = (pass == 0) ? 30 : 0;
      ids.delete();
      for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin
        begin_ray(T_FAR, id);
        ids.push_back(id);
      end
      foreach (ids[r]) begin
        if (pass == 1) begin
          send_candidate(r % PORTS, make_hit(ids[r], 1, T_FAR - 32'h0010_0000));
        end else begin
          for (int k = 0; k < CAND_SLOTS; k++) begin
            send_candidate((r + k) % PORTS, make_hit(ids[r], 0, T_FAR - 32'h0001_0000 * (k + 1)));
          end
        end
        send_end(ids[r]);
      end
      settle_and_check(40000);
    end
  endtask

  // responses on tags that are not outstanding but carry the generation of
  // their index's next issue, as if the shader answered before the request;
  // each is dropped with code 4 and touches no ray
  task automatic responses_before_request();
    logic [6:0] index;
    logic [TAG_W-1:0] tag;
    for (int k = 0; k < 12; k++) begin
      index = (k < 8) ? 7'(k) : 7'(37 * k);
      tag = {model.tag_issued[index] ? !model.tag_generation[index] : 1'b0, index};
      model.expect_true(!model.tag_is_live(tag), cycle, $sformatf("tag %02x is outstanding", tag));
      respond(tag, 2'(k % 4));
      wait_cycles(12);
    end
  endtask

  // every slot of every bank holds a ray, and one ray of bank 0 commits by an
  // accept alone: it returns that hit and every other ray a miss. The accepted
  // ray is on slot 0, then on slot 1, so every slot is seen beside it and as it
  task automatic lone_accept();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] accepted;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    for (int pass = 0; pass < 2; pass++) begin
      shader_auto = 0;
      ids.delete();
      for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin
        begin_ray(T_FAR, id);
        ids.push_back(id);
      end
      accepted = idle_id(0, pass);
      hit = make_hit(accepted, 0, T_FAR - 32'h0010_0000);
      send_candidate(pass, hit);
      wait_request(hit, tag);
      respond(tag, (pass == 0) ? KIND_ACCEPT : KIND_ACCEPT_END);
      wait_cycles(20);
      foreach (ids[r]) send_end(ids[r]);
      shader_auto = 1;
      settle_and_check(20000);
    end
  endtask

  task automatic test_anyhit();
    reset_all();
    traversal_defaults();
    shader_defaults();
    knob_opaque_percent = 25;
    knob_max_rays = 90;
    knob_rsp_latency_min = 0;
    knob_rsp_latency_max = 500;
    knob_kind_weight[0] = 25;
    knob_kind_weight[1] = 35;
    knob_kind_weight[2] = 25;
    knob_kind_weight[3] = 10;
    knob_stale_percent = 4;
    knob_oldest_first_percent = 5;
    run_random(4000);
    settle_and_check(40000);

    traversal_defaults();
    shader_defaults();
    fifth_candidate();
    settle_and_check(5000);
    all_tags_out();
    settle_and_check(20000);
    every_slot();

    traversal_defaults();
    shader_defaults();
    knob_opaque_percent = 0;
    knob_max_rays = 120;
    knob_rsp_latency_min = 100;
    knob_rsp_latency_max = 300;
    knob_kind_weight[0] = 30;
    knob_kind_weight[1] = 30;
    knob_kind_weight[2] = 30;
    knob_kind_weight[3] = 10;
    knob_stale_percent = 8;
    run_random(2500);
    settle_and_check(40000);

    traversal_defaults();
    shader_defaults();
    responses_before_request();
    settle_and_check(5000);
    lone_accept();
  endtask

  // a slot that no ray holds, at or above the limit
  function automatic logic [ID_W-1:0] idle_id(int bank, int slot);
    return {2'(bank), 6'(slot)};
  endfunction

  task automatic test_limits();
    logic [ID_W-1:0] ids [$];
    logic [ID_W-1:0] id;
    logic [31:0] value;
    reset_all();

    // every slot busy: the allocator stops
    traffic_mode = MODE_IDLE;
    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin
      begin_ray(T_FAR - r, id);
      ids.push_back(id);
    end
    begun_ids.delete();
    begin_queue.push_back(T_FAR);
    wait_cycles(100);
    model.expect_true(begun_ids.size() == 0, cycle, "a begin was taken with every slot busy");
    reg_traffic_quiet = 1;
    reg_read(REG_STATUS, value);
    foreach (ids[r]) begin
      if (r % 3 == 0) send_candidate(r % PORTS, make_hit(ids[r], 1, T_FAR - 32'h0100_0000));
      send_end(ids[r]);
    end
    wait_cycles(200);
    while (begun_ids.size() > 0) send_end(begun_ids.pop_front());
    settle_and_check(20000);

    // writes are clamped to 1..RAYS_PER_BANK
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_read(REG_CTRL, value);
    reg_write(REG_CTRL, 32'h007f_0001);
    reg_read(REG_CTRL, value);
    reg_write(REG_CTRL, 32'hff80_fffe);
    reg_read(REG_CTRL, value);
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 16'h0001});

    // the limit moves during traffic
    traversal_defaults();
    shader_defaults();
    knob_max_rays = 100;
    knob_begin_percent = 90;
    fork
      run_random(4000);
      begin
        for (int step = 0; step < 8; step++) begin
          wait_cycles(rng.range(100, 400));
          reg_write(REG_CTRL, {9'b0, 7'(rng.range(1, 20)), 15'b0, 1'b1});
        end
        reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b0});
        wait_cycles(300);
        reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
      end
    join
    settle_and_check(40000);

    // candidates and ends on slots above a lowered limit, which no ray holds
    reg_write(REG_CTRL, {9'b0, 7'd4, 15'b0, 1'b1});
    reg_write(REG_ERROR, 0);
    traffic_mode = MODE_IDLE;
    send_candidate(1, make_hit(idle_id(2, 40), 1, 32'h3f80_0000));
    wait_cycles(40);
    reg_read(REG_ERROR, value);
    reg_write(REG_ERROR, 0);
    ray_end_now(idle_id(3, 41));
    wait_cycles(40);
    reg_read(REG_ERROR, value);
    reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    traversal_defaults();
    run_random(1500);
    settle_and_check(20000);
  endtask

  // an end not tied to a traversal ray, for protocol errors
  task automatic ray_end_now(logic [ID_W-1:0] id);
    end_queue.push_back(id);
    while (end_queue.size() > 0 || ray_end_valid) @(posedge clk);
  endtask

  // one protocol error alone, then its capture and count
  task automatic single_error(int code);
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    logic [TAG_W-1:0] tag;
    logic [31:0] value;
    logic [31:0] expected;
    reg_write(REG_ERROR, 0);
    expected = 0;
    case (code)
      1: begin
        begin_ray(T_FAR, id);
        send_candidate(2, make_hit(id, 1, 32'hbf80_0000));
        wait_port_empty(2);
        send_end(id);
        expected = {1'b1, 3'b0, 4'd1, 16'b0, id};
      end
      2: begin
        id = idle_id(1, 33);
        send_candidate(3, make_hit(id, 0, 32'h3f80_0000));
        expected = {1'b1, 3'b0, 4'd2, 16'b0, id};
      end
      3: begin
        id = idle_id(0, 35);
        ray_end_now(id);
        expected = {1'b1, 3'b0, 4'd3, 16'b0, id};
      end
      4: begin
        tag = 8'h85;
        respond(tag, KIND_ACCEPT);
        expected = {1'b1, 3'b0, 4'd4, 16'b0, tag};
      end
      default: begin
        shader_auto = 0;
        begin_ray(T_FAR, id);
        hit = make_hit(id, 0, 32'h3f80_0000);
        send_candidate(0, hit);
        wait_request(hit, tag);
        respond(tag, KIND_ERROR);
        send_end(id);
        expected = {1'b1, 3'b0, 4'd5, 16'b0, tag};
        shader_auto = 1;
      end
    endcase
    wait_cycles(60);
    reg_traffic_quiet = 1;
    reg_read(REG_ERROR, value);
    model.expect_true(value === expected, cycle, $sformatf("error code %0d: ERROR reads %08x, expected %08x", code, value,
                                                           expected));
    reg_read(REG_CNT_PERR, value);
  endtask

  function automatic bit register_exists(logic [7:0] addr);
    if (addr <= REG_ID) return 1;
    return counter_index(addr) >= 0;
  endfunction

  task automatic alias_sweep();
    logic [7:0] address;
    logic [31:0] value;
    for (int index = 0; index < 4 + COUNTERS; index++) begin
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        address = ((index < 4) ? 8'(index) : REG_CNT_CAND + 8'(index - 4)) ^ (8'd1 << bit_number);
        if (register_exists(address)) continue;
        reg_write(address, 32'h5a5a_5a5a ^ {4{address}});
        reg_read(address, value);
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [ID_W-1:0] low;
    logic [ID_W-1:0] high;
    reset_all();
    traffic_mode = MODE_IDLE;
    reg_traffic_quiet = 1;

    // reset values, unused addresses and read-only registers
    check_registers_quiet();
    reg_write(8'h04, 32'hffff_ffff);
    reg_read(8'h04, value);
    reg_write(8'h1a, 32'h1234_5678);
    reg_read(8'h1a, value);
    reg_read(8'h0f, value);
    reg_read(8'hff, value);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_ID, 32'h0);
    check_registers_quiet();

    // counters load the written value
    for (int index = 0; index < COUNTERS; index++) reg_write(REG_CNT_CAND + index, 32'hffff_fff0 + index * 3);
    check_registers_quiet();

    // every address one bit away from a register reads 0 and ignores writes,
    // with an error captured so that a write taken as a clear shows
    single_error(4);
    alias_sweep();
    check_registers_quiet();
    traversal_defaults();
    shader_defaults();
    knob_kind_weight[3] = 3;
    knob_stale_percent = 2;
    knob_bad_t_percent = 2;
    run_random(1500);
    settle_and_check(30000);
    traversal_defaults();
    shader_defaults();

    // each protocol error alone
    for (int code = 1; code <= 5; code++) single_error(code);
    settle_and_check(5000);

    // two errors in one cycle: the lower bank is captured
    reg_write(REG_ERROR, 0);
    low = idle_id(1, 50);
    high = idle_id(2, 51);
    send_candidate(0, make_hit(high, 1, 32'h3f80_0000));
    send_candidate(3, make_hit(low, 1, 32'h3f80_0000));
    wait_cycles(60);
    reg_read(REG_ERROR, value);
    model.expect_true(value === {1'b1, 3'b0, 4'd2, 16'b0, low}, cycle,
                      $sformatf("two errors in one cycle: ERROR reads %08x, bank 1 expected", value));
    settle_and_check(5000);

    // every register read beside traffic, counters written during traffic
    traversal_defaults();
    shader_defaults();
    fork
      run_random(3000);
      begin
        for (int pass = 0; pass < 3; pass++) begin
          reg_read(REG_CTRL, value);
          reg_read(REG_ID, value);
          reg_read(REG_STATUS, value);
          reg_read(REG_ERROR, value);
          for (int index = 0; index < COUNTERS; index++) reg_read(REG_CNT_CAND + index, value);
        end
        reg_write(REG_CNT_COMMIT, 32'h0000_1000);
        reg_write(REG_CNT_CAND, 32'h8000_0000);
      end
    join
    settle_and_check(30000);
    for (int index = 0; index < COUNTERS; index++) reg_write(REG_CNT_CAND + index, 32'h0);
    check_registers_quiet();
  endtask

  // one access with a reset in flight; the value it gives and the count of acknowledges
  task automatic access_with_reset(bit use_rst, bit use_reg_rst, int offset, bit write);
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] before_value;
    longint first_cycle;
    longint last_cycle;
    bit acked;
    logic [31:0] written = {9'b0, 7'(1 + offset % 30), 15'b0, 1'b1};
    reg_write(REG_CTRL, {9'b0, 7'd17, 15'b0, 1'b1});
    before_value = {9'b0, 7'd17, 15'b0, 1'b1};
    ack_rise_limit = ACK_RISE_LIMIT + 8;
    fork
      reg_access(write, REG_CTRL, written, value, first_cycle, last_cycle, acked);
      begin
        wait (rp_req === 1'b1);
        wait_cycles(offset);
        fork
          if (use_rst) pulse_rst(reset_min_cycles());
          if (use_reg_rst) pulse_reg_rst(4);
        join
      end
    join
    ack_rise_limit = ACK_RISE_LIMIT;
    if (!use_reg_rst && !write) begin
      model.expect_true(acked, cycle, $sformatf("an access with rst_n at offset %0d was never acknowledged", offset));
      model.expect_true(value === before_value || value === 32'h0040_0001 || !use_rst, cycle,
                        $sformatf("read across rst_n gives %08x", value));
    end
    reg_access(0, REG_CTRL, 0, after, first_cycle, last_cycle, acked);
    model.expect_true(acked, cycle, "the access after a reset was not acknowledged");
    if (use_rst) begin
      model.expect_true(after === 32'h0040_0001 || (write && after === written), cycle,
                        $sformatf("CTRL reads %08x after rst_n in an access", after));
    end else if (write) begin
      model.expect_true(after === before_value || after === written, cycle,
                        $sformatf("CTRL reads %08x after reg_rst_n in a write", after));
    end else begin
      model.expect_true(after === before_value, cycle, $sformatf("CTRL reads %08x after reg_rst_n alone", after));
    end
    model.ray_limit = after[22:16];
    model.enable = after[0];
    model.old_ray_limit = after[22:16];
    model.old_enable = after[0];
    reg_write(REG_CTRL, 32'h0040_0001);
    reg_read(REG_CTRL, value);
  endtask

  // rp_req held high across reg_rst_n, in each phase of an access and after
  // its acknowledge: the access is abandoned, and no acknowledge rises until
  // rp_req has been seen low once
  task automatic request_held_across_reg_rst(int offset, bit write);
    logic [31:0] before_value = {9'b0, 7'd21, 15'b0, 1'b1};
    logic [31:0] written = {9'b0, 7'(1 + offset % 30), 15'b0, 1'b1};
    logic [31:0] after;
    longint first_cycle;
    longint last_cycle;
    bit acked;
    int rises_before;
    reg_write(REG_CTRL, before_value);

    @(negedge reg_clk);
    rp_we = write;
    rp_addr = REG_CTRL;
    rp_wdata = written;
    rp_req = 1;
    repeat (offset) @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    rises_before = ack_rises;
    repeat (2 * ACK_RISE_LIMIT) @(negedge reg_clk);
    model.expect_true(ack_rises == rises_before && rp_ack === 1'b0, cycle,
                      $sformatf("rp_ack rose after reg_rst_n at offset %0d while rp_req was never low", offset));
    rp_req = 0;
    repeat (ACK_FALL_LIMIT) @(negedge reg_clk);

    reg_access(0, REG_CTRL, 0, after, first_cycle, last_cycle, acked);
    model.expect_true(acked, cycle, "the access after rp_req held across reg_rst_n was not acknowledged");
    model.expect_true(after === before_value || (write && after === written), cycle,
                      $sformatf("CTRL reads %08x after reg_rst_n with rp_req held", after));
    model.ray_limit = after[22:16];
    model.enable = after[0];
    model.old_ray_limit = after[22:16];
    model.old_enable = after[0];
    reg_write(REG_CTRL, 32'h0040_0001);
  endtask

  task automatic test_resets();
    int offsets;
    reset_all();

    // rst_n in mid-traffic, traffic again in the first cycle after it
    traversal_defaults();
    shader_defaults();
    for (int round = 0; round < 3; round++) begin
      knob_max_rays = 40 + 20 * round;
      knob_rsp_latency_max = 200;
      run_random(rng.range(600, 1500));
      pulse_rst(reset_min_cycles() + round);
    end
    run_random(600);
    settle_and_check(30000);

    // reg_rst_n alone in mid-traffic, then both together
    fork
      run_random(1500);
      begin
        wait_cycles(300);
        pulse_reg_rst(4);
        reg_traffic_quiet = 0;
        reg_read(REG_ID, value_holder);
        wait_cycles(300);
        fork
          pulse_rst(reset_min_cycles());
          pulse_reg_rst(4);
        join
      end
    join
    settle_and_check(30000);

    // each reset alone and both, in each cycle of a register access
    traffic_mode = MODE_IDLE;
    offsets = 96;
    for (int offset = 0; offset < offsets; offset += 3) begin
      access_with_reset(1, 0, offset, offset % 2);
      access_with_reset(0, 1, offset, offset % 2);
      access_with_reset(1, 1, offset, offset % 2);
    end
    traversal_defaults();
    run_random(800);
    settle_and_check(30000);

    for (int offset = 0; offset < 16; offset += 2) request_held_across_reg_rst(offset, offset % 4 == 2);
    settle_and_check(5000);
  endtask
