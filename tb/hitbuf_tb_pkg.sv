package hitbuf_tb_pkg;
  import hitbuf_pkg::*;

  // own generator, so every simulator draws the same traffic from a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return next32() % limit;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // a candidate waiting at a port
  class port_entry;
    logic [HIT_W-1:0] hit;
    logic [ID_W-1:0] id;
    bit counted;

    function new(logic [HIT_W-1:0] hit);
      this.hit = hit;
      this.id = hit[HIT_ID_MSB:HIT_ID_LSB];
      this.counted = 1;
    endfunction
  endclass

  // the traversal side's view of one ray
  class traversal_ray;
    logic [ID_W-1:0] id;
    logic [31:0] tmax;
    longint begin_cycle;
    int to_generate;
    int unsent;
    bit end_queued;
    bit end_sent;
    bit same_cycle_end;
    int end_delay;
    logic [31:0] next_t;
    int opaque_percent;
    int last_non_opaque;
    int port_mask;
    bit saw_end_update;
    int candidates_sent;

    function new(logic [ID_W-1:0] id, logic [31:0] tmax, longint cycle);
      this.id = id;
      this.tmax = tmax;
      this.begin_cycle = cycle;
      this.next_t = tmax;
      this.opaque_percent = 100;
      this.port_mask = 4'hf;
      this.last_non_opaque = 0;
    endfunction
  endclass

  // an any-hit request that the shader has not answered yet
  class shader_request;
    logic [TAG_W-1:0] tag;
    logic [HIT_W-1:0] hit;
    longint due;
    bit held;

    function new(logic [TAG_W-1:0] tag, logic [HIT_W-1:0] hit, longint due);
      this.tag = tag;
      this.hit = hit;
      this.due = due;
    endfunction
  endclass

  // a response that a directed sequence asks for
  class shader_response;
    logic [TAG_W-1:0] tag;
    logic [1:0] kind;

    function new(logic [TAG_W-1:0] tag, logic [1:0] kind);
      this.tag = tag;
      this.kind = kind;
    endfunction
  endclass

  // a register access asked of the register master
  class register_op;
    int kind;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;

    function new(int kind, logic [7:0] addr, logic [31:0] wdata);
      this.kind = kind;
      this.addr = addr;
      this.wdata = wdata;
    endfunction
  endclass

endpackage
