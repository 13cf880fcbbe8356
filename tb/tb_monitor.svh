  // protocol checkers and the scoreboard's feed, at every rising edge of clk

  int reset_edges;
  int edges_since_reset;
  bit scan_seen;
  bit ah_req_stalled;
  logic [AH_REQ_W-1:0] ah_req_held;
  bit ret_stalled;
  logic [HIT_W-1:0] ret_held;
  longint last_activity;

  // figure windows
  bit window_on;
  longint window_cycles;
  longint window_cand;
  longint window_update;
  longint window_ret;
  longint window_rsp;
  longint window_req;

  // resets requested by sequences, applied at the next falling edge
  int reset_request_cycles;
  int rst_cycles_left;

  function automatic void window_clear();
    window_cycles = 0;
    window_cand = 0;
    window_update = 0;
    window_ret = 0;
    window_rsp = 0;
    window_req = 0;
  endfunction

  function automatic void check_quiet_outputs(string when);
    string busy = "";
    for (int p = 0; p < PORTS; p++) if (cand_ready[p] !== 1'b0) busy = {busy, $sformatf(" cand%0d_ready", p)};
    for (int b = 0; b < BANKS; b++) if (dupd_valid[b] !== 1'b0) busy = {busy, $sformatf(" dupd%0d_valid", b)};
    if (ray_beg_ready !== 1'b0) busy = {busy, " ray_beg_ready"};
    if (ray_end_ready !== 1'b0) busy = {busy, " ray_end_ready"};
    // the any-hit partition's shader side falls one edge later than the top's ports
    if (reset_edges != 2 && ah_req_valid !== 1'b0) busy = {busy, " ah_req_valid"};
    if (reset_edges != 2 && ah_rsp_ready !== 1'b0) busy = {busy, " ah_rsp_ready"};
    if (ret_valid !== 1'b0) busy = {busy, " ret_valid"};
    if (busy != "") bench_fail($sformatf("not 0 %s (edge %0d of reset):%s", when, reset_edges, busy));
  endfunction

  function automatic void check_known_outputs();
    bit unknown = 0;
    for (int p = 0; p < PORTS; p++) unknown |= $isunknown(cand_ready[p]);
    for (int b = 0; b < BANKS; b++) begin
      unknown |= $isunknown(dupd_valid[b]);
      if (dupd_valid[b] === 1'b1) unknown |= $isunknown({dupd_id[b], dupd_t[b], dupd_end[b]});
    end
    unknown |= $isunknown({ray_beg_ready, ray_end_ready, ah_req_valid, ah_rsp_ready, ret_valid});
    if (ray_beg_ready === 1'b1) unknown |= $isunknown(ray_beg_id);
    if (ah_req_valid === 1'b1) unknown |= $isunknown(ah_req_data);
    if (ret_valid === 1'b1) unknown |= $isunknown(ret_data);
    if (unknown) bench_fail("an output of the unit is unknown after reset");
  endfunction

  function automatic void reset_seen();
    model.reset(cycle);
    ah_req_stalled = 0;
    ret_stalled = 0;
  endfunction

  // +trace_from=N +trace_to=M print the ports at each edge in between
  longint trace_from;
  longint trace_to;

  function automatic void trace_edge();
    string line;
    line = $sformatf("trace %0d rst %b beg %b%b id %02x end %b%b id %02x cand", cycle, rst_n, ray_beg_valid, ray_beg_ready,
                     ray_beg_id, ray_end_valid, ray_end_ready, ray_end_id);
    for (int p = 0; p < PORTS; p++) begin
      line = {line, $sformatf(" %b%b:%02x:%0b:%08x", cand_valid[p], cand_ready[p], cand_hit[p][HIT_ID_MSB:HIT_ID_LSB],
                              cand_hit[p][HIT_OPAQUE], cand_hit[p][HIT_T_MSB:HIT_T_LSB])};
    end
    line = {line, " dupd"};
    for (int b = 0; b < BANKS; b++) begin
      if (dupd_valid[b] === 1'b1) line = {line, $sformatf(" %02x:%08x:%0b", dupd_id[b], dupd_t[b], dupd_end[b])};
      else line = {line, " -"};
    end
    line = {line, $sformatf(" req %b%b %02x:%02x:%08x rsp %b%b %02x:%0d ret %b%b %02x:%0b:%08x", ah_req_valid, ah_req_ready,
                            ah_req_data[AH_REQ_W-1:HIT_W], ah_req_data[HIT_ID_MSB:HIT_ID_LSB],
                            ah_req_data[HIT_T_MSB:HIT_T_LSB], ah_rsp_valid, ah_rsp_ready, ah_rsp_tag, ah_rsp_kind,
                            ret_valid, ret_ready, ret_data[HIT_ID_MSB:HIT_ID_LSB], ret_data[127], ret_data[126:95])};
    $display("%s", line);
  endfunction

  function automatic void sample_edge();
    bit activity = 0;
    if (cycle >= trace_from && cycle <= trace_to) trace_edge();

    // the ports are not specified in scan shift, nor after it until a reset
    // (Specification, Test and scan): in a netlist the chains scramble them
    if (scan_en === 1'b1) scan_seen = 1;
    if (scan_seen && rst_n === 1'b1) return;

    if (rst_n !== 1'b1) begin
      scan_seen = 0;
      reset_edges++;
      if (reset_edges == 1) reset_seen();
      else check_quiet_outputs("while rst_n is low");
      edges_since_reset = 0;
      return;
    end
    if (reset_edges > 0) begin
      check_quiet_outputs("at the first edge after rst_n rises");
      reset_edges = 0;
    end
    edges_since_reset++;
    check_known_outputs();

    // responses are never back-pressured; the reset may take two edges to leave
    if (edges_since_reset >= 4 && ah_rsp_ready !== 1'b1) bench_fail("ah_rsp_ready is 0 out of reset");

    // outputs hold until taken
    if (ah_req_stalled && (ah_req_valid !== 1'b1 || ah_req_data !== ah_req_held)) begin
      bench_fail("ah_req_valid or ah_req_data changed before the request was taken");
    end
    if (ret_stalled && (ret_valid !== 1'b1 || ret_data !== ret_held)) begin
      bench_fail("ret_valid or ret_data changed before the return was taken");
    end
    ah_req_stalled = (ah_req_valid === 1'b1) && !ah_req_ready;
    ah_req_held = ah_req_data;
    ret_stalled = (ret_valid === 1'b1) && !ret_ready;
    ret_held = ret_data;

    // outputs first: nothing seen here can stem from this edge's inputs
    for (int b = 0; b < BANKS; b++) begin
      if (dupd_valid[b] === 1'b1) begin
        model.on_update(b, dupd_id[b], dupd_t[b], dupd_end[b], cycle);
        update_cycle[dupd_id[b]] = cycle;
        update_t[dupd_id[b]] = dupd_t[b];
        if (dupd_end[b] && traversal_rays.exists(dupd_id[b])) traversal_rays[dupd_id[b]].saw_end_update = 1;
        if (window_on) window_update++;
        activity = 1;
      end
    end
    if (ah_req_valid === 1'b1 && ah_req_ready) begin
      take_request();
      if (window_on) window_req++;
      activity = 1;
    end
    if (ah_rsp_valid && ah_rsp_ready === 1'b1) begin
      take_response();
      if (window_on) window_rsp++;
      activity = 1;
    end
    if (ret_valid === 1'b1 && ret_ready) begin
      model.on_return(ret_data, cycle);
      returns_taken++;
      last_return_id = ret_data[HIT_ID_MSB:HIT_ID_LSB];
      if (ret_release > 0) ret_release--;
      if (window_on) window_ret++;
      activity = 1;
    end

    // inputs
    if (ray_beg_ready === 1'b1) model.on_offer(ray_beg_id, cycle);
    model.check_begin_ready(ray_beg_ready, cycle);
    if (ray_beg_valid && ray_beg_ready === 1'b1) begin
      take_begin();
      activity = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (cand_valid[p] && cand_ready[p] === 1'b1) begin
        take_candidate(p);
        if (window_on) window_cand++;
        activity = 1;
      end
    end
    if (ray_end_valid && ray_end_ready === 1'b1) begin
      take_end();
      activity = 1;
    end
    if (window_on) window_cycles++;
    if (activity) last_activity = cycle;
  endfunction

  // transfers of the last edge free their senders before new traffic is made
  function automatic void retire_transfers();
    for (int p = 0; p < PORTS; p++) begin
      if (cand_taken[p]) begin
        cand_current[p] = null;
        cand_valid[p] = 0;
        cand_taken[p] = 0;
      end
    end
    if (begin_taken) begin
      ray_beg_valid = 0;
      begin_taken = 0;
    end
    if (end_taken) begin
      ray_end_valid = 0;
      end_taken = 0;
    end
    if (rsp_taken) begin
      ah_rsp_valid = 0;
      rsp_taken = 0;
    end
  endfunction

  function automatic void drop_inputs();
    for (int p = 0; p < PORTS; p++) cand_valid[p] = 0;
    ray_beg_valid = 0;
    ray_end_valid = 0;
    ah_rsp_valid = 0;
  endfunction

  function automatic void drive_edge();
    if (reset_request_cycles > 0) begin
      rst_cycles_left = reset_request_cycles;
      reset_request_cycles = 0;
      traversal_flush();
      shader_flush();
    end
    if (rst_cycles_left > 0) begin
      rst_n = 0;
      rst_cycles_left--;
      drop_inputs();
      drive_sinks();
      return;
    end
    rst_n = 1;
    retire_transfers();
    generate_traffic();
    drive_begin();
    drive_candidates();
    drive_end();
    drive_response();
    drive_sinks();
  endfunction

  function automatic void initialize_inputs();
    traversal_defaults();
    shader_defaults();
    for (int p = 0; p < PORTS; p++) begin
      cand_valid[p] = 0;
      cand_hit[p] = 0;
      cand_current[p] = null;
      cand_taken[p] = 0;
    end
    ray_beg_valid = 0;
    ray_beg_tmax = 0;
    ray_end_valid = 0;
    ray_end_id = 0;
    ah_req_ready = 1;
    ah_rsp_valid = 0;
    ah_rsp_tag = 0;
    ah_rsp_kind = 0;
    ret_ready = 1;
    rp_req = 0;
    rp_we = 0;
    rp_addr = 0;
    rp_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    reg_rst_n = 0;
    reset_edges = 0;
    edges_since_reset = 0;
    reset_request_cycles = 0;
    rst_cycles_left = 0;
    window_on = 0;
    window_clear();
    last_activity = 0;
    begin_taken = 0;
    end_taken = 0;
    rsp_taken = 0;
    req_stall_left = 0;
    ret_stall_left = 0;
    ret_release = 0;
    returns_taken = 0;
    bench_failures = 0;
  endfunction
