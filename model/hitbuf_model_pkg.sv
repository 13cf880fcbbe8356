package hitbuf_model_pkg;
  import hitbuf_pkg::*;

  // earliest stage C after a transfer, in clk edges; one edge below the
  // specification's uncontended pipeline, so a faster path is not flagged
  localparam int EARLIEST_CAND = 3;
  localparam int EARLIEST_RSP = 3;

  // window in which a protocol error reaches the capture register
  localparam int ERROR_LATENCY_MAX = 16;

  // counters in register order
  localparam int COUNTERS = 10;
  localparam int CNT_CAND = 0;
  localparam int CNT_COMMIT = 1;
  localparam int CNT_CULL = 2;
  localparam int CNT_AHREQ = 3;
  localparam int CNT_IGNORE = 4;
  localparam int CNT_ACCEPT = 5;
  localparam int CNT_ACCEPT_END = 6;
  localparam int CNT_RSP_ERROR = 7;
  localparam int CNT_RET = 8;
  localparam int CNT_PERR = 9;

  typedef enum int {
    ITEM_OPAQUE,
    ITEM_NON_OPAQUE,
    ITEM_ACCEPT
  } item_kind_e;

  function automatic logic [30:0] distance_of(logic [31:0] t);
    return t[30:0];
  endfunction

  function automatic bit t_is_error(logic [31:0] t);
    bit negative = t[31] && (t[30:0] != 0);
    bit nan = (t[30:23] == 8'hff) && (t[22:0] != 0);
    return negative || nan;
  endfunction

  // -0.0 is taken as +0.0, so either sign of a zero t is accepted
  function automatic bit same_t(logic [31:0] seen, logic [31:0] sent);
    if (seen == sent) return 1;
    return (seen[30:0] == 0) && (sent[30:0] == 0);
  endfunction

  // records equal but for the sign of a zero t
  function automatic bit same_record(logic [126:0] seen, logic [126:0] sent);
    if (seen == sent) return 1;
    if (seen[125:95] != 0 || sent[125:95] != 0) return 0;
    return seen[94:0] == sent[94:0];
  endfunction

  function automatic bit same_hit(logic [HIT_W-1:0] seen, logic [HIT_W-1:0] sent);
    return seen[HIT_W-1:127] == sent[HIT_W-1:127] && same_record(seen[126:0], sent[126:0]);
  endfunction

  class hit_item;
    item_kind_e kind;
    logic [HIT_W-1:0] hit;
    logic [31:0] t;
    logic [30:0] distance;
    longint cycle;
    longint earliest;
    int port;
    bit resolved;
    bit committed;
    bit requested;

    function new(item_kind_e kind, logic [HIT_W-1:0] hit, longint cycle, int port);
      this.kind = kind;
      this.hit = hit;
      this.t = hit[HIT_T_MSB:HIT_T_LSB];
      this.distance = distance_of(this.t);
      this.cycle = cycle;
      this.earliest = cycle + ((kind == ITEM_ACCEPT) ? EARLIEST_RSP : EARLIEST_CAND);
      this.port = port;
    endfunction
  endclass

  class ray_state;
    logic [ID_W-1:0] id;
    logic [31:0] tmax;
    longint begin_cycle;
    longint end_cycle;
    bit ended;
    bit returned;
    hit_item items[$];

    // committed distance as seen on the update port
    logic [30:0] distance;
    logic [31:0] distance_t;
    longint update_cycles[$];
    logic [30:0] update_distances[$];
    hit_item winners[$];

    int outstanding;
    longint last_response_cycle;
    int accept_end_count;
    longint last_accept_end_cycle;
    longint first_accept_end_cycle;
    int end_updates;
    longint last_end_update_cycle;
    longint first_end_update_cycle;
    int commits;
    longint offer_cycle;

    function new(logic [ID_W-1:0] id, logic [31:0] tmax, longint cycle);
      this.id = id;
      this.tmax = tmax;
      this.begin_cycle = cycle;
      this.distance = distance_of(tmax);
      this.distance_t = tmax;
      this.last_response_cycle = -1;
      this.last_accept_end_cycle = -1;
      this.first_accept_end_cycle = -1;
      this.last_end_update_cycle = -1;
      this.first_end_update_cycle = -1;
      this.offer_cycle = -1;
    endfunction

    // committed distance after every update seen at or before an edge
    function logic [30:0] distance_seen_by(longint edge_cycle);
      logic [30:0] result = distance_of(tmax);
      foreach (update_cycles[i]) begin
        if (update_cycles[i] <= edge_cycle) result = update_distances[i];
      end
      return result;
    endfunction

    // a candidate whose earliest stage C follows the visible end update is culled
    function bit surely_after_end_search(hit_item item);
      if (first_end_update_cycle < 0) return 0;
      return item.earliest >= first_end_update_cycle;
    endfunction
  endclass

  class error_event;
    logic [3:0] code;
    logic [7:0] info;
    longint cycle;
    bit maybe_cleared;

    function new(logic [3:0] code, logic [7:0] info, longint cycle);
      this.code = code;
      this.info = info;
      this.cycle = cycle;
    endfunction
  endclass

  class hitbuf_model;
    ray_state rays[int][$];
    string failures[$];
    int failure_count;
    int checks;

    // tags as seen at the any-hit port
    bit tag_outstanding[TAGS];
    bit tag_generation[TAGS];
    bit tag_issued[TAGS];
    int tag_issues[TAGS];
    hit_item tag_item[TAGS];
    ray_state tag_ray[TAGS];
    int outstanding_tags;

    // counters: exact while known
    longint unsigned counts[COUNTERS];
    bit count_known[COUNTERS];
    longint cull_base;
    int commits_from_candidates;
    int commits_from_accepts;
    bit cull_ambiguous;
    int candidate_errors;
    int valid_candidates;
    int requests_made;

    // error capture
    error_event errors[$];
    bit error_unknown;

    // control register, with the window in which a write takes effect
    int ray_limit;
    int old_ray_limit;
    bit enable;
    bit old_enable;
    longint control_settled_cycle;

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      rays.delete();
      foreach (tag_outstanding[i]) begin
        tag_outstanding[i] = 0;
        tag_generation[i] = 0;
        tag_issued[i] = 0;
        tag_issues[i] = 0;
        tag_item[i] = null;
        tag_ray[i] = null;
      end
      outstanding_tags = 0;
      foreach (counts[i]) begin
        counts[i] = 0;
        count_known[i] = 1;
      end
      cull_base = 0;
      commits_from_candidates = 0;
      commits_from_accepts = 0;
      cull_ambiguous = 0;
      candidate_errors = 0;
      valid_candidates = 0;
      requests_made = 0;
      errors.delete();
      error_unknown = 0;
      ray_limit = RAYS_PER_BANK;
      old_ray_limit = RAYS_PER_BANK;
      enable = 1;
      old_enable = 1;
      control_settled_cycle = cycle;
    endfunction

    function void fail(longint cycle, string text);
      string line;
      line = $sformatf("cycle %0d: %s", cycle, text);
      failure_count++;
      if (failures.size() < 60) failures.push_back(line);
      if (failure_count <= 200) $display("FAIL model %s", line);
    endfunction

    function void expect_true(bit condition, longint cycle, string text);
      checks++;
      if (!condition) fail(cycle, text);
    endfunction

    function ray_state newest_ray(logic [ID_W-1:0] id);
      if (!rays.exists(id)) return null;
      if (rays[id].size() == 0) return null;
      return rays[id][rays[id].size() - 1];
    endfunction

    function ray_state oldest_ray(logic [ID_W-1:0] id);
      if (!rays.exists(id)) return null;
      if (rays[id].size() == 0) return null;
      return rays[id][0];
    endfunction

    function bit is_active(logic [ID_W-1:0] id);
      ray_state ray = newest_ray(id);
      if (ray == null) return 0;
      return !ray.ended;
    endfunction

    function int rays_in_flight();
      int total = 0;
      foreach (rays[id]) total += rays[id].size();
      return total;
    endfunction

    function void note_error(logic [3:0] code, logic [7:0] info, longint cycle);
      error_event event_seen = new(code, info, cycle);
      errors.push_back(event_seen);
      counts[CNT_PERR]++;
    endfunction

    // ray begin

    // no update of a ray may leave once its ID is offered again
    function void on_offer(logic [ID_W-1:0] id, longint cycle);
      ray_state ray = newest_ray(id);
      if (ray == null) return;
      if (ray.ended && ray.offer_cycle < 0) ray.offer_cycle = cycle;
    endfunction

    function void on_begin(logic [ID_W-1:0] id, logic [31:0] tmax, longint cycle);
      ray_state previous = newest_ray(id);
      ray_state ray;
      int slot = id[ID_BANK_LSB-1:0];
      bit settled = cycle > control_settled_cycle;
      int limit_now = settled ? ray_limit : ((ray_limit > old_ray_limit) ? ray_limit : old_ray_limit);
      expect_true(slot < RAYS_PER_BANK, cycle, $sformatf("begin: ID %02x has a slot beyond RAYS_PER_BANK", id));
      expect_true(slot < limit_now, cycle,
                  $sformatf("begin: ID %02x is at or above the ray limit %0d", id, limit_now));
      expect_true(enable || (!settled && old_enable), cycle, $sformatf("begin: ID %02x taken while ENABLE is 0", id));
      if (previous != null) begin
        expect_true(previous.ended, cycle, $sformatf("begin: ID %02x offered while its ray is still active", id));
        expect_true(previous.outstanding == 0, cycle,
                    $sformatf("begin: ID %02x offered while its ray has %0d requests outstanding", id, previous.outstanding));
        expect_true(previous.accept_end_count == 0 || previous.end_updates > 0, cycle,
                    $sformatf("begin: ID %02x offered before its ray's end-search update", id));
      end
      ray = new(id, tmax, cycle);
      rays[id].push_back(ray);
    endfunction

    // candidates, in port order within a cycle and ahead of that cycle's end

    function void on_candidate(int port, logic [HIT_W-1:0] hit, longint cycle);
      logic [ID_W-1:0] id = hit[HIT_ID_MSB:HIT_ID_LSB];
      logic [31:0] t = hit[HIT_T_MSB:HIT_T_LSB];
      ray_state ray = newest_ray(id);
      hit_item item;
      int slot = id[ID_BANK_LSB-1:0];
      counts[CNT_CAND]++;
      if (slot >= RAYS_PER_BANK || ray == null || ray.ended) begin
        note_error(ERR_CAND_SLOT, id, cycle);
        candidate_errors++;
        return;
      end
      if (t_is_error(t)) begin
        note_error(ERR_CAND_T, id, cycle);
        candidate_errors++;
        return;
      end
      valid_candidates++;
      item = new(hit[HIT_OPAQUE] ? ITEM_OPAQUE : ITEM_NON_OPAQUE, hit, cycle, port);
      ray.items.push_back(item);
    endfunction

    function void on_end(logic [ID_W-1:0] id, longint cycle);
      ray_state ray = newest_ray(id);
      int slot = id[ID_BANK_LSB-1:0];
      if (slot >= RAYS_PER_BANK || ray == null || ray.ended) begin
        note_error(ERR_END_SLOT, id, cycle);
        return;
      end
      ray.ended = 1;
      ray.end_cycle = cycle;
    endfunction

    // distance updates

    function void on_update(int bank, logic [ID_W-1:0] id, logic [31:0] t, bit end_search, longint cycle);
      ray_state ray = newest_ray(id);
      logic [30:0] distance = distance_of(t);
      hit_item group[$];
      bit has_candidate = 0;
      bit has_accept = 0;
      expect_true(id[ID_BANK_MSB:ID_BANK_LSB] == bank, cycle,
                  $sformatf("update on port %0d carries ID %02x of another bank", bank, id));
      if (ray == null || ray.returned) begin
        fail(cycle, $sformatf("update for ID %02x, which has no ray waiting", id));
        return;
      end
      expect_true(ray.offer_cycle < 0 || ray.offer_cycle >= cycle, cycle,
                  $sformatf("update of ID %02x after the ID was offered again at cycle %0d", id, ray.offer_cycle));
      if (distance < ray.distance) begin
        foreach (ray.items[i]) begin
          hit_item item = ray.items[i];
          if (item.resolved || item.kind == ITEM_NON_OPAQUE) continue;
          if (item.distance != distance || item.earliest > cycle - 1) continue;
          if (item.kind == ITEM_OPAQUE && ray.surely_after_end_search(item)) continue;
          if (item.distance >= ray.distance_seen_by(item.earliest)) continue;
          group.push_back(item);
        end
        if (group.size() == 0) begin
          fail(cycle, $sformatf("update of ID %02x to t %08x matches no candidate or accept that could commit", id, t));
          return;
        end
        expect_true(same_t(t, group[0].t), cycle,
                    $sformatf("update of ID %02x: t %08x differs from the committed t %08x", id, t, group[0].t));
        foreach (group[i]) begin
          group[i].resolved = 1;
          group[i].committed = 1;
          if (group[i].kind == ITEM_OPAQUE) has_candidate = 1;
          else has_accept = 1;
        end
        if (has_candidate && has_accept) cull_ambiguous = 1;
        if (has_accept) commits_from_accepts++;
        else commits_from_candidates++;
        ray.distance = distance;
        ray.distance_t = group[0].t;
        ray.winners = group;
        ray.update_cycles.push_back(cycle);
        ray.update_distances.push_back(distance);
        ray.commits++;
        counts[CNT_COMMIT]++;
      end else if (!(end_search && distance == ray.distance)) begin
        fail(cycle, $sformatf("update of ID %02x to t %08x is not below its committed t %08x%s", id, t,
                              ray.distance_t, end_search ? " (end = 1)" : ""));
        return;
      end else begin
        expect_true(same_t(t, ray.distance_t), cycle,
                    $sformatf("end-only update of ID %02x carries t %08x, committed t is %08x", id, t, ray.distance_t));
      end
      if (end_search) begin
        expect_true(ray.first_accept_end_cycle >= 0 && ray.first_accept_end_cycle + EARLIEST_RSP <= cycle - 1, cycle,
                    $sformatf("update of ID %02x has end = 1 with no accept-and-end-search before it", id));
        ray.end_updates++;
        expect_true(ray.end_updates <= ray.accept_end_count, cycle,
                    $sformatf("ID %02x: %0d end updates for %0d accept-and-end-search responses", id, ray.end_updates,
                              ray.accept_end_count));
        if (ray.first_end_update_cycle < 0) ray.first_end_update_cycle = cycle;
        ray.last_end_update_cycle = cycle;
      end
    endfunction

    // any-hit requests and responses

    function void on_request(logic [TAG_W-1:0] tag, logic [HIT_W-1:0] hit, longint cycle);
      logic [ID_W-1:0] id = hit[HIT_ID_MSB:HIT_ID_LSB];
      int index = tag[6:0];
      ray_state ray = newest_ray(id);
      hit_item found;
      counts[CNT_AHREQ]++;
      requests_made++;
      expect_true(!tag_outstanding[index], cycle,
                  $sformatf("request tag %02x: index %0d is already outstanding", tag, index));
      expect_true(!tag_issued[index] || tag_generation[index] != tag[7], cycle,
                  $sformatf("request tag %02x: generation did not flip since the index's last issue", tag));
      tag_outstanding[index] = 1;
      tag_generation[index] = tag[7];
      tag_issued[index] = 1;
      tag_issues[index]++;
      tag_item[index] = new(ITEM_NON_OPAQUE, hit, cycle, -1);
      tag_ray[index] = ray;
      outstanding_tags++;
      if (ray == null || ray.returned) begin
        fail(cycle, $sformatf("request tag %02x for ID %02x, which has no ray", tag, id));
        tag_ray[index] = null;
        return;
      end
      ray.outstanding++;
      foreach (ray.items[i]) begin
        hit_item item = ray.items[i];
        if (item.kind != ITEM_NON_OPAQUE || item.resolved || !same_hit(hit, item.hit)) continue;
        if (item.earliest > cycle - 1) continue;
        found = item;
        break;
      end
      if (found == null) begin
        fail(cycle, $sformatf("request tag %02x: hit of ID %02x t %08x matches no waiting non-opaque candidate", tag, id,
                              hit[HIT_T_MSB:HIT_T_LSB]));
        return;
      end
      expect_true(found.distance < ray.distance_seen_by(found.earliest), cycle,
                  $sformatf("request tag %02x: ID %02x t %08x was not closer than the committed t", tag, id, found.t));
      expect_true(!ray.surely_after_end_search(found), cycle,
                  $sformatf("request tag %02x: ID %02x candidate arrived after its end-search update", tag, id));
      found.resolved = 1;
      found.requested = 1;
      tag_item[index] = found;
    endfunction

    // is a response on this tag valid as the port shows it
    function bit tag_is_live(logic [TAG_W-1:0] tag);
      int index = tag[6:0];
      return tag_outstanding[index] && tag_generation[index] == tag[7];
    endfunction

    // a duplicate of an answered tag is surely stale while its index cannot
    // have been issued twice more inside the unit
    function bit duplicate_is_stale(logic [TAG_W-1:0] tag, int issues_when_answered);
      int index = tag[6:0];
      if (tag_outstanding[index]) return tag_generation[index] != tag[7];
      return tag_issues[index] == issues_when_answered;
    endfunction

    function void on_response(logic [TAG_W-1:0] tag, logic [1:0] kind, longint cycle);
      int index = tag[6:0];
      ray_state ray;
      hit_item accept;
      if (!tag_is_live(tag)) begin
        note_error(ERR_RSP_STALE, tag, cycle);
        return;
      end
      ray = tag_ray[index];
      tag_outstanding[index] = 0;
      outstanding_tags--;
      case (kind)
        KIND_IGNORE: counts[CNT_IGNORE]++;
        KIND_ACCEPT: counts[CNT_ACCEPT]++;
        KIND_ACCEPT_END: counts[CNT_ACCEPT_END]++;
        default: begin
          counts[CNT_RSP_ERROR]++;
          note_error(ERR_RSP_KIND, tag, cycle);
        end
      endcase
      if (ray == null) return;
      ray.outstanding--;
      ray.last_response_cycle = cycle;
      if (kind == KIND_ACCEPT || kind == KIND_ACCEPT_END) begin
        accept = new(ITEM_ACCEPT, tag_item[index].hit, cycle, -1);
        ray.items.push_back(accept);
      end
      if (kind == KIND_ACCEPT_END) begin
        ray.accept_end_count++;
        ray.last_accept_end_cycle = cycle;
        if (ray.first_accept_end_cycle < 0) ray.first_accept_end_cycle = cycle;
      end
    endfunction

    // returns

    function void on_return(logic [HIT_W-1:0] data, longint cycle);
      logic [ID_W-1:0] id = data[HIT_ID_MSB:HIT_ID_LSB];
      logic [REC_W-1:0] record = data[REC_W-1:0];
      ray_state ray = oldest_ray(id);
      bit matched = 0;
      counts[CNT_RET]++;
      if (ray == null) begin
        fail(cycle, $sformatf("return for ID %02x, which has no ray", id));
        return;
      end
      expect_true(ray.ended && ray.end_cycle < cycle, cycle, $sformatf("return for ID %02x before its end", id));
      expect_true(ray.last_response_cycle + EARLIEST_RSP < cycle, cycle,
                  $sformatf("return for ID %02x too soon after its last response", id));
      expect_true(ray.outstanding == 0, cycle,
                  $sformatf("return for ID %02x with %0d requests unanswered", id, ray.outstanding));
      expect_true(ray.accept_end_count == 0 || ray.last_end_update_cycle > ray.last_accept_end_cycle, cycle,
                  $sformatf("return for ID %02x before the update with end = 1", id));
      if (ray.winners.size() == 0) begin
        expect_true(record == 0, cycle,
                    $sformatf("return for ID %02x: a miss must be all zero, got %032x", id, record));
      end else begin
        foreach (ray.winners[i]) begin
          if (record[127] && same_record(record[126:0], ray.winners[i].hit[126:0])) matched = 1;
        end
        expect_true(matched, cycle,
                    $sformatf("return for ID %02x: record %032x is not the committed hit (t %08x)", id, record,
                              ray.distance_t));
      end
      foreach (ray.items[i]) begin
        hit_item item = ray.items[i];
        if (item.resolved) continue;
        item.resolved = 1;
        if (item.kind == ITEM_ACCEPT) begin
          expect_true(item.distance >= ray.distance, cycle,
                      $sformatf("ID %02x: accept with t %08x below the final t %08x never committed", id, item.t,
                                ray.distance_t));
        end else begin
          expect_true(item.distance >= ray.distance || ray.accept_end_count > 0, cycle,
                      $sformatf("ID %02x: candidate with t %08x below the final t %08x was culled", id, item.t,
                                ray.distance_t));
        end
      end
      ray.returned = 1;
      void'(rays[id].pop_front());
      if (rays[id].size() == 0) rays.delete(id);
    endfunction

    // register port: a write takes effect somewhere inside its access

    function void on_control_write(logic [31:0] value);
      int clamped = value[22:16];
      if (clamped < 1) clamped = 1;
      if (clamped > RAYS_PER_BANK) clamped = RAYS_PER_BANK;
      old_ray_limit = ray_limit;
      old_enable = enable;
      ray_limit = clamped;
      enable = value[0];
      control_settled_cycle = 64'h7fff_ffff_ffff_ffff;
    endfunction

    // a begin up to one cycle after the write takes effect may use the old values
    function void on_control_write_done(longint last_cycle);
      control_settled_cycle = last_cycle + 2;
    endfunction

    function void check_begin_ready(bit ready, longint cycle);
      if (cycle > control_settled_cycle && !enable) begin
        expect_true(!ready, cycle, "ray_beg_ready is 1 while ENABLE is 0");
      end
    endfunction

    function void on_error_clear(longint first_cycle, longint last_cycle);
      error_event kept[$];
      foreach (errors[i]) begin
        if (errors[i].cycle + ERROR_LATENCY_MAX < first_cycle) continue;
        if (errors[i].cycle <= last_cycle) errors[i].maybe_cleared = 1;
        kept.push_back(errors[i]);
      end
      errors = kept;
    endfunction

    // ERROR read back in a window of clk cycles
    function void check_error_register(logic [31:0] value, longint first_cycle, longint last_cycle, longint now);
      longint first_sure = -1;
      bit allowed = 0;
      if (error_unknown) return;
      foreach (errors[i]) begin
        if (errors[i].maybe_cleared) continue;
        if (first_sure < 0 || errors[i].cycle < first_sure) first_sure = errors[i].cycle;
      end
      if (!value[31]) begin
        expect_true(first_sure < 0 || first_sure + ERROR_LATENCY_MAX >= first_cycle, now,
                    $sformatf("ERROR reads clear although a protocol error came at cycle %0d", first_sure));
        expect_true(value == 0, now, $sformatf("ERROR reads %08x with VALID clear", value));
        return;
      end
      foreach (errors[i]) begin
        if (errors[i].cycle >= last_cycle) continue;
        if (first_sure >= 0 && errors[i].cycle > first_sure + ERROR_LATENCY_MAX) continue;
        if (value[27:24] == errors[i].code && value[7:0] == errors[i].info) allowed = 1;
      end
      expect_true(allowed, now, $sformatf("ERROR reads %08x, which is not the first protocol error", value));
      expect_true(value[30:28] == 0 && value[23:8] == 0, now, $sformatf("ERROR reads %08x with reserved bits set", value));
    endfunction

    // exact expectations once nothing is in flight

    function logic [31:0] expected_count(int index);
      longint unsigned value = counts[index];
      if (index == CNT_CULL) value = cull_base + valid_candidates - requests_made - commits_from_candidates;
      return value[31:0];
    endfunction

    function bit count_is_exact(int index);
      if (!count_known[index]) return 0;
      if (index == CNT_CULL && cull_ambiguous) return 0;
      return 1;
    endfunction

    // a write loads the counter; exact only when nothing counts during the access
    function void on_counter_write(int index, logic [31:0] value, bit quiet);
      counts[index] = value;
      count_known[index] = quiet;
      if (index == CNT_CULL) begin
        cull_base = value;
        valid_candidates = 0;
        requests_made = 0;
        commits_from_candidates = 0;
        cull_ambiguous = 0;
      end
    endfunction

    function void check_quiet(longint cycle);
      expect_true(outstanding_tags == 0, cycle, $sformatf("%0d requests never answered", outstanding_tags));
      foreach (rays[id]) begin
        foreach (rays[id, k]) begin
          ray_state ray = rays[id][k];
          fail(cycle, $sformatf("ray %02x (begun at cycle %0d, ended %0d at cycle %0d, %0d requests out) never returned",
                                ray.id, ray.begin_cycle, ray.ended, ray.end_cycle, ray.outstanding));
        end
      end
    endfunction
  endclass

endpackage
