  // traversal model: begins rays, sends candidates on the four ports, ends rays

  localparam int MODE_IDLE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_RANDOM_BANKS = 3;

  localparam logic [31:0] T_FAR = 32'h4700_0000;
  localparam logic [31:0] T_INF = 32'h7f80_0000;

  port_entry cand_queue [PORTS][$];
  port_entry cand_current [PORTS];
  bit cand_taken [PORTS];
  traversal_ray traversal_rays [int];
  logic [31:0] begin_queue [$];
  bit begin_taken;
  logic [ID_W-1:0] begun_ids [$];
  logic [ID_W-1:0] end_queue [$];
  bit end_taken;
  traversal_ray bank_feed [BANKS][$];
  bit begins_on;
  longint cand_taken_cycle [PORTS];
  longint update_cycle [int];
  logic [31:0] update_t [int];

  // traffic knobs
  int traffic_mode;
  bit traffic_on;
  bit workload_non_opaque;
  int knob_max_rays;
  int knob_begin_percent;
  int knob_cands_min;
  int knob_cands_max;
  int knob_opaque_percent;
  int knob_port_gap_percent;
  int knob_same_cycle_end_percent;
  int knob_end_delay_max;
  int knob_equal_t_percent;
  int knob_far_t_percent;
  int knob_zero_t_percent;
  int knob_bad_t_percent;
  int knob_inf_tmax_percent;
  int knob_queue_depth;

  function automatic void traversal_defaults();
    traffic_mode = MODE_IDLE;
    traffic_on = 0;
    workload_non_opaque = 0;
    knob_max_rays = 48;
    knob_begin_percent = 60;
    knob_cands_min = 0;
    knob_cands_max = 8;
    knob_opaque_percent = 70;
    knob_port_gap_percent = 15;
    knob_same_cycle_end_percent = 30;
    knob_end_delay_max = 4;
    knob_equal_t_percent = 4;
    knob_far_t_percent = 10;
    knob_zero_t_percent = 2;
    knob_bad_t_percent = 0;
    knob_inf_tmax_percent = 5;
    knob_queue_depth = 2;
  endfunction

  function automatic logic [HIT_W-1:0] make_hit(logic [ID_W-1:0] id, bit opaque, logic [31:0] t);
    logic [HIT_W-1:0] hit;
    hit[HIT_ID_MSB:HIT_ID_LSB] = id;
    hit[HIT_OPAQUE] = opaque;
    hit[HIT_T_MSB:HIT_T_LSB] = t;
    hit[HIT_U_MSB:HIT_U_LSB] = rng.next32();
    hit[HIT_V_MSB:HIT_V_LSB] = rng.next32();
    hit[HIT_PRIM_MSB:HIT_PRIM_LSB] = rng.next32();
    hit[HIT_INST_MSB:HIT_INST_LSB] = rng.next32();
    hit[HIT_GEOM_MSB:HIT_GEOM_LSB] = rng.next32();
    return hit;
  endfunction

  // queue a candidate; the ray's end waits for it
  function automatic void send_candidate(int port, logic [HIT_W-1:0] hit);
    port_entry entry = new(hit);
    cand_queue[port].push_back(entry);
    if (traversal_rays.exists(entry.id)) traversal_rays[entry.id].unsent++;
  endfunction

  function automatic void send_end(logic [ID_W-1:0] id);
    end_queue.push_back(id);
    if (traversal_rays.exists(id)) traversal_rays[id].end_queued = 1;
  endfunction

  function automatic bit port_is_free(int port);
    return cand_current[port] == null && cand_queue[port].size() == 0;
  endfunction

  function automatic void traversal_flush();
    foreach (cand_queue[p]) begin
      cand_queue[p].delete();
      cand_current[p] = null;
      cand_taken[p] = 0;
    end
    traversal_rays.delete();
    begin_queue.delete();
    begun_ids.delete();
    end_queue.delete();
    begin_taken = 0;
    end_taken = 0;
    foreach (bank_feed[b]) bank_feed[b].delete();
  endfunction

  // a t for the ray's next candidate, mostly closer than the last
  function automatic logic [31:0] next_random_t(traversal_ray ray);
    int pick = rng.below(100);
    logic [31:0] t;
    if (pick < knob_bad_t_percent) begin
      case (rng.below(4))
        0: return 32'hbf80_0000;
        1: return 32'h7fc0_0000;
        2: return 32'hff80_0000;
        default: return 32'h7f80_0001;
      endcase
    end
    pick = rng.below(100);
    if (pick < knob_equal_t_percent && ray.candidates_sent > 0) return ray.next_t;
    pick = rng.below(100);
    if (pick < knob_zero_t_percent) return rng.chance(50) ? 32'h8000_0000 : 32'h0000_0000;
    pick = rng.below(100);
    if (pick < knob_far_t_percent) begin
      t = 32'h3c00_0000 + rng.below(32'h0b00_0000);
      return t;
    end
    if (ray.next_t[30:0] > 32'h3c00_0000) ray.next_t = ray.next_t - rng.range(1, 32'h0004_0000);
    return ray.next_t;
  endfunction

  // the plan of a ray, chosen when its begin is taken
  function automatic void plan_ray(traversal_ray ray);
    case (traffic_mode)
      MODE_WORKLOAD: begin
        ray.to_generate = workload_non_opaque ? 2 : 4;
        ray.same_cycle_end = 1;
        bank_feed[ray.id[ID_BANK_MSB:ID_BANK_LSB]].push_back(ray);
      end
      MODE_RANDOM_BANKS: begin
        ray.to_generate = rng.range(2, 6);
        ray.same_cycle_end = 1;
        bank_feed[ray.id[ID_BANK_MSB:ID_BANK_LSB]].push_back(ray);
      end
      MODE_RANDOM: begin
        ray.to_generate = rng.range(knob_cands_min, knob_cands_max);
        ray.opaque_percent = knob_opaque_percent;
        ray.same_cycle_end = rng.chance(knob_same_cycle_end_percent);
        ray.end_delay = rng.range(0, knob_end_delay_max);
        if (ray.to_generate == 0) send_end(ray.id);
      end
      default: begin
        ray.to_generate = 0;
      end
    endcase
  endfunction

  // workload: port p serves bank (p + cycle) mod 4, four banks every cycle; with
  // any-hit traffic each bank is served every other cycle, one opaque and one
  // non-opaque candidate a ray, so one request leaves per cycle
  function automatic void generate_workload();
    if (begins_on && begin_queue.size() < 2) begin_queue.push_back(T_FAR);
    for (int p = 0; p < PORTS; p++) begin
      int bank = (p + cycle) % BANKS;
      traversal_ray ray;
      bit opaque;
      if (workload_non_opaque && (cycle + bank) % 2 == 1) continue;
      if (!port_is_free(p) || bank_feed[bank].size() == 0) continue;
      ray = bank_feed[bank][0];
      ray.next_t = ray.next_t - 32'h0001_0000 - rng.below(32'h0000_8000);
      opaque = !(workload_non_opaque && ray.to_generate == 1);
      send_candidate(p, make_hit(ray.id, opaque, ray.next_t));
      ray.candidates_sent++;
      ray.to_generate--;
      if (ray.to_generate == 0) begin
        void'(bank_feed[bank].pop_front());
        send_end(ray.id);
      end
    end
  endfunction

  // uniformly random banks, four candidates offered every cycle
  function automatic void generate_random_banks();
    if (begins_on && begin_queue.size() < 2 && traversal_rays.num() < 160) begin_queue.push_back(T_FAR);
    for (int p = 0; p < PORTS; p++) begin
      int bank = rng.below(BANKS);
      traversal_ray ray;
      int pick;
      if (!port_is_free(p)) continue;
      if (bank_feed[bank].size() == 0) continue;
      pick = rng.below(bank_feed[bank].size());
      ray = bank_feed[bank][pick];
      ray.next_t = ray.next_t - 32'h0001_0000 - rng.below(32'h0000_8000);
      send_candidate(p, make_hit(ray.id, 1, ray.next_t));
      ray.candidates_sent++;
      ray.to_generate--;
      if (ray.to_generate == 0) begin
        bank_feed[bank].delete(pick);
        send_end(ray.id);
      end
    end
  endfunction

  function automatic void generate_random();
    int ids [$];
    if (begins_on && traversal_rays.num() + begin_queue.size() < knob_max_rays && begin_queue.size() < 2
        && rng.chance(knob_begin_percent)) begin
      begin_queue.push_back(rng.chance(knob_inf_tmax_percent) ? T_INF : T_FAR - rng.below(32'h0100_0000));
    end
    foreach (traversal_rays[id]) begin
      if (traversal_rays[id].to_generate > 0) ids.push_back(id);
    end
    for (int p = 0; p < PORTS; p++) begin
      traversal_ray ray;
      logic [31:0] t;
      if (ids.size() == 0) break;
      if (cand_queue[p].size() >= knob_queue_depth) continue;
      if (rng.chance(knob_port_gap_percent)) continue;
      ray = traversal_rays[ids[rng.below(ids.size())]];
      if (ray.to_generate == 0) continue;
      t = next_random_t(ray);
      send_candidate(p, make_hit(ray.id, rng.chance(ray.opaque_percent), t));
      ray.candidates_sent++;
      ray.to_generate--;
      if (ray.to_generate == 0) send_end(ray.id);
    end
  endfunction

  // drivers, at the falling edge: readies are flop outputs and settled by now

  function automatic void drive_candidates();
    for (int p = 0; p < PORTS; p++) begin
      if (cand_current[p] == null && cand_queue[p].size() > 0) cand_current[p] = cand_queue[p].pop_front();
      cand_valid[p] = (cand_current[p] != null);
      if (cand_current[p] != null) cand_hit[p] = cand_current[p].hit;
    end
  endfunction

  function automatic void drive_begin();
    if (!ray_beg_valid && begin_queue.size() > 0) begin
      ray_beg_valid = 1;
      ray_beg_tmax = begin_queue.pop_front();
    end
  endfunction

  // an end goes once its ray's candidates are taken, or beside the last ones
  function automatic void drive_end();
    logic [ID_W-1:0] id;
    traversal_ray ray;
    int beside;
    if (ray_end_valid || end_queue.size() == 0) return;
    id = end_queue[0];
    if (!traversal_rays.exists(id)) begin
      ray_end_valid = 1;
      ray_end_id = end_queue.pop_front();
      return;
    end
    ray = traversal_rays[id];
    if (ray.unsent == 0) begin
      if (ray.end_delay > 0) begin
        ray.end_delay--;
        return;
      end
      ray_end_valid = 1;
      ray_end_id = end_queue.pop_front();
      return;
    end
    if (!ray.same_cycle_end || !ray_end_ready) return;
    beside = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (cand_current[p] != null && cand_current[p].id == id && cand_ready[p]) beside++;
    end
    if (beside == ray.unsent) begin
      ray_end_valid = 1;
      ray_end_id = end_queue.pop_front();
    end
  endfunction

  function automatic void generate_traffic();
    if (!traffic_on) return;
    case (traffic_mode)
      MODE_WORKLOAD: generate_workload();
      MODE_RANDOM_BANKS: generate_random_banks();
      MODE_RANDOM: generate_random();
      default: ;
    endcase
  endfunction

  // transfers seen at a rising edge, candidates ahead of the end

  function automatic void take_begin();
    traversal_ray ray;
    logic [ID_W-1:0] id = ray_beg_id;
    model.on_begin(id, ray_beg_tmax, cycle);
    begin_taken = 1;
    ray = new(id, ray_beg_tmax, cycle);
    traversal_rays[id] = ray;
    begun_ids.push_back(id);
    plan_ray(ray);
  endfunction

  function automatic void take_candidate(int port);
    port_entry entry = cand_current[port];
    model.on_candidate(port, entry.hit, cycle);
    cand_taken[port] = 1;
    cand_taken_cycle[port] = cycle;
    if (traversal_rays.exists(entry.id)) traversal_rays[entry.id].unsent--;
  endfunction

  function automatic void take_end();
    model.on_end(ray_end_id, cycle);
    end_taken = 1;
    if (traversal_rays.exists(ray_end_id)) begin
      if (traversal_rays[ray_end_id].unsent != 0) begin
        bench_fail($sformatf("traversal sent the end of %02x ahead of its candidates", ray_end_id));
      end
      traversal_rays.delete(ray_end_id);
    end
  endfunction
