  // the runs, chosen by +test=

  // figures count over 1,024 cycles from 256 cycles after the phase's first candidate
  localparam int WINDOW_DELAY = 256;
  localparam int WINDOW_CYCLES = 1024;

  task automatic measure_window(longint first_count);
    longint start = cycle;
    while (model.counts[CNT_CAND] == first_count) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        bench_fail("no candidate taken at the start of a measured phase");
        return;
      end
    end
    wait_cycles(WINDOW_DELAY);
    @(negedge clk);
    window_clear();
    window_on = 1;
    wait_cycles(WINDOW_CYCLES);
    @(negedge clk);
    window_on = 0;
    $display("window: edges %0d to %0d, %0d cycles from %0d after the phase's first candidate", cycle - window_cycles + 1,
             cycle, window_cycles, WINDOW_DELAY);
  endtask

  // one uncontended opaque candidate: edges from its transfer to its update
  task automatic latency_sample(int port, output int edges);
    logic [ID_W-1:0] id;
    logic [HIT_W-1:0] hit;
    longint start;
    begin_ray(T_FAR, id);
    wait_cycles(12);
    hit = make_hit(id, 1, 32'h4000_0000 + rng.below(32'h0010_0000));
    update_cycle.delete(id);
    send_candidate(port, hit);
    wait_port_empty(port);
    start = cand_taken_cycle[port];
    while (!update_cycle.exists(id) && cycle - start < 100) @(posedge clk);
    edges = update_cycle.exists(id) ? update_cycle[id] - start : 100;
    send_end(id);
    wait_cycles(30);
  endtask

  task automatic test_workload();
    int worst = 0;
    int edges;
    longint first;
    reset_all();

    // phase 1: four opaque closer candidates per cycle, a begin, an end and a return
    traffic_mode = MODE_WORKLOAD;
    workload_non_opaque = 0;
    begins_on = 1;
    traffic_on = 1;
    first = model.counts[CNT_CAND];
    measure_window(first);
    print_figure("cand_per_cycle", window_cand, window_cycles);
    print_figure("commit_per_cycle", window_update, window_cycles);
    print_figure("ret_per_cycle", window_ret, window_cycles);
    drain(20000);

    // phase 2: one non-opaque candidate per cycle, every request answered
    knob_rsp_latency_min = 16;
    knob_rsp_latency_max = 40;
    knob_kind_weight[0] = 30;
    knob_kind_weight[1] = 60;
    knob_kind_weight[2] = 10;
    knob_kind_weight[3] = 0;
    knob_oldest_first_percent = 80;
    traffic_mode = MODE_WORKLOAD;
    workload_non_opaque = 1;
    begins_on = 1;
    traffic_on = 1;
    first = model.counts[CNT_CAND];
    measure_window(first);
    print_figure("ahrsp_per_cycle", window_rsp, window_cycles);
    print_figure("ahreq_per_cycle", window_req, window_cycles);
    print_figure("phase2_cand_per_cycle", window_cand, window_cycles);
    drain(20000);

    // latency, every port to every bank
    traffic_mode = MODE_IDLE;
    for (int sample = 0; sample < 16; sample++) begin
      latency_sample(sample % PORTS, edges);
      if (edges > worst) worst = edges;
    end
    $display("FIGURE dupd_latency_cycles %0d", worst);
    settle_and_check(5000);
  endtask

  task automatic test_random_banks();
    longint first;
    reset_all();
    traffic_mode = MODE_RANDOM_BANKS;
    begins_on = 1;
    traffic_on = 1;
    first = model.counts[CNT_CAND];
    measure_window(first);
    print_figure("random_cand_per_cycle", window_cand, window_cycles);
    print_figure("random_commit_per_cycle", window_update, window_cycles);
    settle_and_check(20000);
  endtask

  // rounds of random traffic, each with its own knobs, quiet checks between
  task automatic test_random();
    reset_all();
    for (int round = 0; round < 6; round++) begin
      traversal_defaults();
      shader_defaults();
      randomize_knobs();
      $display("round %0d: rays %0d, opaque %0d%%, latency %0d..%0d, ready modes %0d %0d", round, knob_max_rays,
               knob_opaque_percent, knob_rsp_latency_min, knob_rsp_latency_max, knob_req_ready_mode,
               knob_ret_ready_mode);
      fork
        run_random(rng.range(1500, 3000));
        random_register_traffic(round);
      join
      settle_and_check(30000);
      if (round == 2) begin
        pulse_rst(reset_min_cycles() + rng.below(8));
        wait_cycles(4);
      end
    end
  endtask

  // register accesses beside traffic: reads, a limit change, an error clear
  task automatic random_register_traffic(int round);
    logic [31:0] value;
    wait_cycles(rng.range(100, 400));
    reg_read(REG_ID, value);
    reg_read(REG_CNT_CAND + rng.below(COUNTERS), value);
    if (round % 2 == 1) begin
      reg_write(REG_CTRL, {9'b0, 7'(rng.range(1, RAYS_PER_BANK)), 15'b0, 1'b1});
      wait_cycles(rng.range(200, 600));
      reg_write(REG_CTRL, {9'b0, 7'(RAYS_PER_BANK), 15'b0, 1'b1});
    end
    reg_read(REG_STATUS, value);
    reg_write(REG_ERROR, 0);
    reg_read(REG_ERROR, value);
  endtask

  // slot reuse across both halves with ret_ready held. Every slot number in
  // turn, in a rotating bank, runs three rays while every other slot holds an
  // open ray. The second must be offered while the first one's return waits
  // inside the bank, behind two returns of another bank in the port
  // registers. The third must be offered once the first one's return has left
  // the port, while the second one's return still waits behind two more of
  // its bank.
  task automatic held_returns();
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] ray;
    logic [ID_W-1:0] first_other;
    logic [ID_W-1:0] second_other;
    logic [ID_W-1:0] first_plug;
    logic [ID_W-1:0] second_plug;
    logic [ID_W-1:0] wanted [$];
    int bank;
    traversal_defaults();
    shader_defaults();
    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin_ray(T_FAR, id);
    knob_ret_ready_mode = READY_HELD;
    ret_release = 0;
    for (int slot = 0; slot < RAYS_PER_BANK; slot++) begin
      bank = slot % BANKS;
      ray = {2'(bank), 6'(slot)};
      first_other = {2'(bank), 6'((slot + 1) % RAYS_PER_BANK)};
      second_other = {2'(bank), 6'((slot + 2) % RAYS_PER_BANK)};
      first_plug = {2'((bank + 2) % BANKS), 6'(RAYS_PER_BANK - 2)};
      second_plug = {2'((bank + 2) % BANKS), 6'(RAYS_PER_BANK - 1)};

      // two returns fill the port registers
      send_end(first_plug);
      send_end(second_plug);
      wait_cycles(30);
      wanted = {first_plug, second_plug};
      begin_each(wanted, "rays after the two held returns");

      // first ray: a hit, held inside its bank
      send_candidate(0, make_hit(ray, 1, T_FAR - 32'h0010_0000));
      send_end(ray);
      wait_cycles(30);
      wanted = {ray};
      begin_each(wanted, $sformatf("slot %02x, its next ray while the older return waits", ray));

      // two more returns of the bank, then the second ray's hit
      send_candidate(1, make_hit(first_other, 1, T_FAR - 32'h0020_0000));
      send_end(first_other);
      wait_cycles(20);
      send_end(second_other);
      wait_cycles(20);
      send_candidate(2, make_hit(ray, 1, T_FAR - 32'h0030_0000));
      send_end(ray);
      wait_cycles(30);

      // the first ray's return leaves; the slot comes back, the third ray stays open
      release_return(ray);
      wanted = {ray, first_other, second_other};
      begin_each(wanted, $sformatf("slot %02x, once its older return has left", ray));
      release_all_returns();
    end
    knob_ret_ready_mode = READY_ALWAYS;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < RAYS_PER_BANK; s++) send_end({2'(b), 6'(s)});
    end
    settle_and_check(20000);
  endtask

  // back-pressure on both outputs and gaps on every input
  task automatic test_backpressure();
    reset_all();
    for (int round = 0; round < 4; round++) begin
      traversal_defaults();
      shader_defaults();
      knob_port_gap_percent = 10 + 20 * round;
      knob_queue_depth = 1 + round;
      knob_max_rays = 24 + 24 * round;
      knob_req_ready_mode = (round == 0) ? READY_TOGGLE : ((round == 1) ? READY_BURSTS : READY_RANDOM);
      knob_req_ready_percent = 30;
      knob_ret_ready_mode = (round == 2) ? READY_TOGGLE : ((round == 3) ? READY_BURSTS : READY_RANDOM);
      knob_ret_ready_percent = 25;
      knob_rsp_latency_min = 0;
      knob_rsp_latency_max = 8;
      knob_opaque_percent = 40;
      run_random(2500);
      settle_and_check(40000);
    end
    held_returns();
  endtask

  task automatic run_test();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    watchdog_cycles = 400000;
    reg_traffic_quiet = 1;
    begins_on = 0;
    case (test_name)
      "workload": test_workload();
      "random_banks": test_random_banks();
      "random": test_random();
      "backpressure": test_backpressure();
      "anyhit": test_anyhit();
      "limits": test_limits();
      "registers": test_registers();
      "resets": test_resets();
      "directed": test_directed();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
