  // building blocks of the runs

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // begin one ray and wait for its ID
  task automatic begin_ray(logic [31:0] tmax, output logic [ID_W-1:0] id, input string step = "");
    longint start = cycle;
    begun_ids.delete();
    begin_queue.push_back(tmax);
    while (begun_ids.size() == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        bench_fail($sformatf("a begin was not taken within 2000 cycles%s", (step == "") ? "" : {": ", step}));
        finish_run();
      end
    end
    id = begun_ids.pop_front();
    @(negedge clk);
  endtask

  // begin rays until each listed ID is taken again; these are the only free slots
  task automatic begin_each(logic [ID_W-1:0] expected [$], string step);
    logic [ID_W-1:0] id;
    int index;
    while (expected.size() > 0) begin
      begin_ray(T_FAR, id, step);
      index = -1;
      foreach (expected[i]) begin
        if (expected[i] == id) index = i;
      end
      if (index < 0) begin
        bench_fail($sformatf("%s: ID %02x offered, which holds an open ray", step, id));
        return;
      end
      expected.delete(index);
    end
  endtask

  // rays that have ended and not yet returned
  function automatic int returns_waiting();
    int count = 0;
    foreach (model.rays[id, k]) begin
      if (model.rays[id][k].ended) count++;
    end
    return count;
  endfunction

  // with ret_ready held, let returns go one at a time until one of this ID has left
  task automatic release_return(logic [ID_W-1:0] id);
    longint start = cycle;
    longint count_at_release;
    bit found = 0;
    while (!found) begin
      count_at_release = returns_taken;
      ret_release = 1;
      while (returns_taken == count_at_release) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          bench_fail($sformatf("no return of ID %02x within 2000 cycles", id));
          ret_release = 0;
          return;
        end
      end
      found = (last_return_id == id);
    end
  endtask

  // every waiting return leaves, then ret_ready is held again
  task automatic release_all_returns();
    longint start = cycle;
    knob_ret_ready_mode = READY_ALWAYS;
    while (returns_waiting() > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        bench_fail($sformatf("%0d returns still waiting after 2000 cycles", returns_waiting()));
        break;
      end
    end
    @(negedge clk);
    ret_release = 0;
    knob_ret_ready_mode = READY_HELD;
  endtask

  // wait until a candidate sent on a port is taken
  task automatic wait_port_empty(int port);
    longint start = cycle;
    while (cand_current[port] != null || cand_queue[port].size() > 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        bench_fail($sformatf("port %0d did not take its candidate within 5000 cycles", port));
        return;
      end
    end
  endtask

  // wait for a request of a hit and give its tag
  task automatic wait_request(logic [HIT_W-1:0] hit, output logic [TAG_W-1:0] tag);
    longint start = cycle;
    int found = tag_of_hit(hit);
    while (found < 0) begin
      @(posedge clk);
      found = tag_of_hit(hit);
      if (cycle - start > 3000) begin
        bench_fail($sformatf("no request for ID %02x t %08x within 3000 cycles", hit[HIT_ID_MSB:HIT_ID_LSB],
                             hit[HIT_T_MSB:HIT_T_LSB]));
        tag = 0;
        return;
      end
    end
    tag = found;
  endtask

  task automatic respond(logic [TAG_W-1:0] tag, logic [1:0] kind);
    shader_response response = new(tag, kind);
    shader_manual.push_back(response);
  endtask

  function automatic bit traffic_idle();
    if (traversal_rays.num() != 0 || begin_queue.size() != 0 || end_queue.size() != 0) return 0;
    if (ray_beg_valid || ray_end_valid) return 0;
    for (int p = 0; p < PORTS; p++) begin
      if (cand_current[p] != null || cand_queue[p].size() != 0) return 0;
    end
    return 1;
  endfunction

  // stop new rays, let every ray finish and return, then check that nothing is left;
  // one process does it, so its code exists once
  int drain_limit;
  bit drain_busy;

  initial begin
    longint start;
    drain_busy = 0;
    forever begin
      wait (drain_busy);
      start = cycle;
      begins_on = 0;
      shader_auto = 1;
      stale_paused = 1;
      foreach (shader_waiting[i]) shader_waiting[i].held = 0;
      while (!traffic_idle() || model.rays_in_flight() != 0 || model.outstanding_tags != 0 || ah_rsp_valid) begin
        @(posedge clk);
        if (cycle - start > drain_limit) begin
          bench_fail($sformatf("drain: not done after %0d cycles (%0d rays, %0d requests out, traffic idle %0d)",
                               drain_limit, model.rays_in_flight(), model.outstanding_tags, traffic_idle()));
          model.check_quiet(cycle);
          finish_run();
        end
      end
      traffic_on = 0;
      wait_cycles(40);
      model.check_quiet(cycle);
      drain_busy = 0;
    end
  end

  task automatic drain(int limit);
    drain_limit = limit;
    drain_busy = 1;
    while (drain_busy) @(posedge clk);
  endtask

  // a quiet unit: every counter and register is exact
  task automatic settle_and_check(int limit);
    drain(limit);
    check_registers_quiet();
  endtask

  // random traffic for a number of cycles
  task automatic run_random(int cycles);
    traffic_mode = MODE_RANDOM;
    begins_on = 1;
    traffic_on = 1;
    reg_traffic_quiet = 0;
    stale_paused = 0;
    wait_cycles(cycles);
  endtask

  // knobs drawn for one round of random traffic
  task automatic randomize_knobs();
    knob_max_rays = rng.range(4, 120);
    knob_begin_percent = rng.range(10, 100);
    knob_cands_min = rng.range(0, 2);
    knob_cands_max = knob_cands_min + rng.range(0, 10);
    knob_opaque_percent = rng.range(20, 100);
    knob_port_gap_percent = rng.range(0, 60);
    knob_same_cycle_end_percent = rng.range(0, 100);
    knob_end_delay_max = rng.range(0, 8);
    knob_equal_t_percent = rng.range(0, 15);
    knob_far_t_percent = rng.range(0, 30);
    knob_zero_t_percent = rng.range(0, 5);
    knob_bad_t_percent = rng.chance(50) ? rng.range(0, 3) : 0;
    knob_inf_tmax_percent = rng.range(0, 20);
    knob_queue_depth = rng.range(1, 4);
    knob_rsp_latency_min = rng.range(0, 20);
    knob_rsp_latency_max = knob_rsp_latency_min + rng.range(0, 200);
    knob_kind_weight[0] = rng.range(0, 50);
    knob_kind_weight[1] = rng.range(1, 60);
    knob_kind_weight[2] = rng.range(0, 30);
    knob_kind_weight[3] = rng.chance(50) ? rng.range(0, 5) : 0;
    knob_stale_percent = rng.chance(50) ? rng.range(0, 5) : 0;
    knob_oldest_first_percent = rng.range(0, 100);
    knob_req_ready_mode = rng.below(4);
    knob_req_ready_percent = rng.range(20, 100);
    knob_ret_ready_mode = rng.below(4);
    knob_ret_ready_percent = rng.range(20, 100);
  endtask

  function automatic void print_figure(string name, longint count, longint cycles);
    int hundredths = (cycles > 0) ? (count * 100 + cycles / 2) / cycles : 0;
    $display("FIGURE %s %0d.%02d", name, hundredths / 100, hundredths % 100);
  endfunction
