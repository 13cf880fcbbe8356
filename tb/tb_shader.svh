  // shader model: takes any-hit requests and answers each once, late and in any order

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_HELD = 4;

  shader_request shader_waiting [$];
  shader_response shader_manual [$];
  logic [TAG_W-1:0] answered_tags [$];
  int answered_issues [$];
  bit shader_auto;
  bit stale_paused;
  bit rsp_taken;
  int knob_rsp_latency_min;
  int knob_rsp_latency_max;
  int knob_kind_weight [4];
  int knob_stale_percent;
  int knob_oldest_first_percent;
  int knob_req_ready_mode;
  int knob_req_ready_percent;
  int knob_ret_ready_mode;
  int knob_ret_ready_percent;
  int req_stall_left;
  int ret_stall_left;

  // returns still to be taken while knob_ret_ready_mode is READY_HELD
  int ret_release;
  longint returns_taken;
  logic [ID_W-1:0] last_return_id;

  function automatic void shader_defaults();
    shader_auto = 1;
    knob_rsp_latency_min = 1;
    knob_rsp_latency_max = 40;
    knob_kind_weight[0] = 35;
    knob_kind_weight[1] = 45;
    knob_kind_weight[2] = 20;
    knob_kind_weight[3] = 0;
    knob_stale_percent = 0;
    knob_oldest_first_percent = 30;
    knob_req_ready_mode = READY_ALWAYS;
    knob_req_ready_percent = 100;
    knob_ret_ready_mode = READY_ALWAYS;
    knob_ret_ready_percent = 100;
  endfunction

  function automatic void shader_flush();
    shader_waiting.delete();
    shader_manual.delete();
    answered_tags.delete();
    answered_issues.delete();
    rsp_taken = 0;
  endfunction

  function automatic logic [1:0] pick_kind();
    int total = 0;
    int pick;
    foreach (knob_kind_weight[k]) total += knob_kind_weight[k];
    pick = rng.below(total);
    for (int k = 0; k < 4; k++) begin
      if (pick < knob_kind_weight[k]) return k;
      pick -= knob_kind_weight[k];
    end
    return KIND_IGNORE;
  endfunction

  function automatic int find_waiting(logic [TAG_W-1:0] tag);
    foreach (shader_waiting[i]) begin
      if (shader_waiting[i].tag == tag) return i;
    end
    return -1;
  endfunction

  // the tag of a waiting request for this hit, or -1
  function automatic int tag_of_hit(logic [HIT_W-1:0] hit);
    foreach (shader_waiting[i]) begin
      if (shader_waiting[i].hit == hit) return shader_waiting[i].tag;
    end
    return -1;
  endfunction

  function automatic void present_response(logic [TAG_W-1:0] tag, logic [1:0] kind);
    int index = find_waiting(tag);
    if (index >= 0 && model.tag_is_live(tag)) begin
      shader_waiting.delete(index);
      answered_tags.push_back(tag);
      answered_issues.push_back(model.tag_issues[tag[6:0]]);
      if (answered_tags.size() > 16) begin
        void'(answered_tags.pop_front());
        void'(answered_issues.pop_front());
      end
    end
    ah_rsp_valid = 1;
    ah_rsp_tag = tag;
    ah_rsp_kind = kind;
  endfunction

  // a response that the unit must take as stale
  function automatic bit present_stale();
    logic [TAG_W-1:0] tag;
    int pick;
    if (answered_tags.size() > 0 && rng.chance(60)) begin
      pick = rng.below(answered_tags.size());
      tag = answered_tags[pick];
      if (!model.duplicate_is_stale(tag, answered_issues[pick])) return 0;
    end else if (shader_waiting.size() > 0) begin
      tag = shader_waiting[rng.below(shader_waiting.size())].tag ^ 8'h80;
    end else begin
      return 0;
    end
    if (model.tag_is_live(tag)) return 0;
    ah_rsp_valid = 1;
    ah_rsp_tag = tag;
    ah_rsp_kind = rng.below(4);
    return 1;
  endfunction

  function automatic void drive_response();
    int due [$];
    int pick;
    if (ah_rsp_valid) return;
    if (shader_manual.size() > 0) begin
      shader_response response = shader_manual.pop_front();
      present_response(response.tag, response.kind);
      return;
    end
    if (!shader_auto) return;

    // stale responses belong to traffic; a drain and the quiet reads after it see none,
    // so the counters read there are exact
    if (!stale_paused && knob_stale_percent > 0 && rng.chance(knob_stale_percent)) begin
      if (present_stale()) return;
    end
    foreach (shader_waiting[i]) begin
      if (shader_waiting[i].due <= cycle && !shader_waiting[i].held) due.push_back(i);
    end
    if (due.size() == 0) return;
    pick = rng.chance(knob_oldest_first_percent) ? due[0] : due[rng.below(due.size())];
    present_response(shader_waiting[pick].tag, pick_kind());
  endfunction

  function automatic logic sink_ready(int mode, int percent, ref int stall_left);
    case (mode)
      READY_RANDOM: return rng.chance(percent);
      READY_TOGGLE: return cycle[0];
      READY_BURSTS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (rng.chance(3)) stall_left = rng.range(1, 60);
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void drive_sinks();
    ah_req_ready = sink_ready(knob_req_ready_mode, knob_req_ready_percent, req_stall_left);
    if (knob_ret_ready_mode == READY_HELD) ret_ready = (ret_release > 0);
    else ret_ready = sink_ready(knob_ret_ready_mode, knob_ret_ready_percent, ret_stall_left);
  endfunction

  function automatic void take_request();
    logic [TAG_W-1:0] tag = ah_req_data[AH_REQ_W-1:HIT_W];
    logic [HIT_W-1:0] hit = ah_req_data[HIT_W-1:0];
    shader_request request;
    model.on_request(tag, hit, cycle);
    request = new(tag, hit, cycle + rng.range(knob_rsp_latency_min, knob_rsp_latency_max));
    shader_waiting.push_back(request);
  endfunction

  function automatic void take_response();
    model.on_response(ah_rsp_tag, ah_rsp_kind, cycle);
    rsp_taken = 1;
  endfunction
