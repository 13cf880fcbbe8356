  // an ended ray with nothing pending must return while lower slots of its
  // bank keep finishing. bank_ray finishes the lowest ready slot first, so a
  // high slot can wait for as long as traffic keeps a lower slot ready at
  // each free place in the finish queue (commit pipeline model, run
  // pipeline_finish).

  localparam int PROGRESS_BACKLOG = 24;
  localparam int PROGRESS_ROUNDS = 200;

  // let exactly one held return leave
  task automatic release_one_return(output bit timed_out);
    longint start = cycle;
    longint count_at_release = returns_taken;
    timed_out = 0;
    ret_release = 1;
    while (returns_taken == count_at_release) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        ret_release = 0;
        timed_out = 1;
        return;
      end
    end
    @(negedge clk);
  endtask

  task automatic seq_pipeline_progress();
    logic [ID_W-1:0] id;
    logic [ID_W-1:0] victim;
    longint ended_at;
    bit returned;
    bit timed_out;
    int rounds;

    sequence_start("pipeline_progress");
    traversal_defaults();
    shader_defaults();

    // every slot of the unit holds an open ray, so new IDs come only from
    // slots that bank 0 frees
    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin_ray(T_FAR, id);
    knob_ret_ready_mode = READY_HELD;
    ret_release = 0;

    // the lowest slots of bank 0 end and fill its return path; the rest of
    // them stay ready, all below the last slot, which ends after them
    for (int s = 0; s < PROGRESS_BACKLOG; s++) send_end({2'd0, 6'(s)});
    wait_cycles(60);
    victim = {2'd0, 6'(RAYS_PER_BANK - 1)};
    send_end(victim);
    wait_cycles(30);
    ended_at = cycle;

    // each return that leaves makes room for one finish; the slot that it
    // frees takes a new ray, which ends at once and is ready before the next
    returned = 0;
    rounds = 0;
    while (rounds < PROGRESS_ROUNDS && !returned) begin
      release_one_return(timed_out);
      if (timed_out) begin
        bench_fail("pipeline_progress: a held return did not leave within 2000 cycles");
        break;
      end
      if (last_return_id == victim) returned = 1;
      begin_ray(T_FAR, id, "pipeline_progress, a slot of bank 0 after a return");
      if (id[ID_BANK_MSB:ID_BANK_LSB] != 2'd0) begin
        bench_fail($sformatf("pipeline_progress: ID %02x offered outside bank 0", id));
      end
      send_end(id);
      wait_cycles(30);
      rounds++;
    end
    if (!returned) begin
      bench_fail($sformatf("pipeline_progress: ray %02x ended at cycle %0d and has not returned after %0d returns of lower slots of its bank",
                           victim, ended_at, rounds));
    end else begin
      $display("pipeline_progress: ray %02x returned after %0d rounds", victim, rounds);
    end

    // returns flow again and every open ray ends
    knob_ret_ready_mode = READY_ALWAYS;
    ret_release = 0;
    for (int b = 1; b < BANKS; b++) begin
      for (int s = 0; s < RAYS_PER_BANK; s++) send_end({2'(b), 6'(s)});
    end
    for (int s = PROGRESS_BACKLOG; s < RAYS_PER_BANK - 1; s++) send_end({2'd0, 6'(s)});
    sequence_done("pipeline_progress");
  endtask
