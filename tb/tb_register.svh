  // register master on reg_clk, four-phase

  localparam int ACK_RISE_LIMIT = 8;
  localparam int ACK_FALL_LIMIT = 6;

  int ack_rise_limit = ACK_RISE_LIMIT;
  logic [31:0] value_holder;
  int ack_rises;
  bit register_trace;
  logic ack_before;
  int reg_reset_edges;
  bit reg_traffic_quiet;
  bit reg_scan_seen;

  // acknowledge checks at every rising edge of reg_clk
  always @(posedge reg_clk) begin
    // the port is not specified in scan shift, nor after it until reg_rst_n
    if (scan_en === 1'b1) reg_scan_seen = 1;
    if (reg_rst_n !== 1'b1) begin
      reg_scan_seen = 0;
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && rp_ack !== 1'b0) bench_fail("rp_ack is not 0 while reg_rst_n is low");
    end else if (!reg_scan_seen) begin
      reg_reset_edges = 0;
      if ($isunknown(rp_ack)) bench_fail("rp_ack is unknown after reset");
      if (rp_ack === 1'b1 && ack_before !== 1'b1) begin
        ack_rises++;
        if (!rp_req) bench_fail("rp_ack rose with no request");
      end
    end
    ack_before = rp_ack;
  end

  // one access; acked is 0 if reg_rst_n cut it off
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output longint first_cycle, output longint last_cycle, output bit acked);
    int waited;
    int rises_before;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1;
    first_cycle = cycle;
    rises_before = ack_rises;
    acked = 0;
    waited = 0;
    rdata = 0;
    while (waited < 4 * ack_rise_limit) begin
      @(posedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) break;
      if (rp_ack === 1'b1) begin
        acked = 1;
        break;
      end
    end
    last_cycle = cycle;
    rdata = rp_rdata;
    if (register_trace) $display("register %s %02x %08x -> %08x acked %0d, clk cycles %0d..%0d", we ? "write" : "read",
                                 addr, wdata, rdata, acked, first_cycle, last_cycle);
    if (reg_rst_n === 1'b1) begin
      if (!acked) bench_fail($sformatf("register access to %02x: no acknowledge", addr));
      else if (waited > ack_rise_limit) bench_fail($sformatf("register access to %02x: acknowledge after %0d reg_clk cycles",
                                                               addr, waited));
    end
    @(negedge reg_clk);
    rp_req = 0;
    waited = 0;
    while (rp_ack === 1'b1 && waited < 4 * ACK_FALL_LIMIT) begin
      @(posedge reg_clk);
      waited++;
      if (rp_ack === 1'b1 && !we && rp_rdata !== rdata) bench_fail("rp_rdata changed while rp_ack was high");
    end
    if (waited > ACK_FALL_LIMIT) bench_fail($sformatf("register access to %02x: rp_ack fell after %0d reg_clk cycles",
                                                      addr, waited));
    if (acked && reg_rst_n === 1'b1 && ack_rises - rises_before != 1) begin
      bench_fail($sformatf("register access to %02x: %0d acknowledges", addr, ack_rises - rises_before));
    end
  endtask

  function automatic int counter_index(logic [7:0] addr);
    if (addr >= REG_CNT_CAND && addr <= REG_CNT_PERR) return addr - REG_CNT_CAND;
    return -1;
  endfunction

  // accesses run in one process, so the access code exists once
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK_ALL = 2;

  register_op register_ops [$];

  task automatic run_write(register_op op);
    logic [31:0] ignored;
    longint first_cycle;
    longint last_cycle;
    bit acked;
    if (op.addr == REG_CTRL) model.on_control_write(op.wdata);
    reg_access(1, op.addr, op.wdata, ignored, first_cycle, last_cycle, acked);
    if (op.addr == REG_CTRL) model.on_control_write_done(last_cycle);
    if (op.addr == REG_ERROR) model.on_error_clear(first_cycle, last_cycle);
    if (counter_index(op.addr) >= 0) model.on_counter_write(counter_index(op.addr), op.wdata, reg_traffic_quiet);
  endtask

  // a read checked against the model
  task automatic run_read(register_op op);
    longint first_cycle;
    longint last_cycle;
    bit acked;
    int index;
    logic [31:0] value;
    logic [31:0] expected;
    reg_access(0, op.addr, 0, value, first_cycle, last_cycle, acked);
    op.rdata = value;
    if (!acked) return;
    index = counter_index(op.addr);
    case (op.addr)
      REG_CTRL: begin
        expected = 0;
        expected[0] = model.enable;
        expected[22:16] = model.ray_limit;
        model.expect_true(value === expected, cycle, $sformatf("CTRL reads %08x, expected %08x", value, expected));
      end
      REG_ID: begin
        expected = {16'h4842, 8'h01, 8'(RAYS_PER_BANK)};
        model.expect_true(value === expected, cycle, $sformatf("ID reads %08x, expected %08x", value, expected));
      end
      REG_ERROR: model.check_error_register(value, first_cycle, last_cycle, cycle);
      REG_STATUS: begin
        model.expect_true(value[31:2] === 0, cycle, $sformatf("STATUS reads %08x with reserved bits set", value));
        if (reg_traffic_quiet) begin
          model.expect_true(value[1] === (model.rays_in_flight() == 0), cycle,
                            $sformatf("STATUS.IDLE reads %0d with %0d rays in flight", value[1], model.rays_in_flight()));
        end
      end
      default: begin
        if (index >= 0) begin
          if (reg_traffic_quiet && model.count_is_exact(index)) begin
            expected = model.expected_count(index);
            model.expect_true(value === expected, cycle,
                              $sformatf("counter %02x reads %0d, expected %0d", op.addr, value, expected));
          end
        end else begin
          model.expect_true(value === 0, cycle, $sformatf("unused address %02x reads %08x", op.addr, value));
        end
      end
    endcase
  endtask

  // every register checked, once nothing is in flight
  task automatic run_check_all();
    register_op op = new(OP_READ, REG_ERROR, 0);
    logic [31:0] error_value;
    reg_traffic_quiet = 1;
    run_read(op);
    error_value = op.rdata;
    op.addr = REG_STATUS;
    run_read(op);
    model.expect_true(op.rdata[0] === error_value[31], cycle, "STATUS.ERROR differs from ERROR.VALID");
    op.addr = REG_CTRL;
    run_read(op);
    op.addr = REG_ID;
    run_read(op);
    for (int index = 0; index < COUNTERS; index++) begin
      op.addr = REG_CNT_CAND + index;
      run_read(op);
    end
  endtask

  initial begin
    register_op op;
    forever begin
      while (register_ops.size() == 0) @(posedge reg_clk);
      op = register_ops.pop_front();
      case (op.kind)
        OP_WRITE: run_write(op);
        OP_READ: run_read(op);
        default: run_check_all();
      endcase
      op.done = 1;
    end
  end

  task automatic register_wait(register_op op);
    register_ops.push_back(op);
    while (!op.done) @(posedge reg_clk);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    register_op op = new(OP_WRITE, addr, value);
    register_wait(op);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    register_op op = new(OP_READ, addr, 0);
    register_wait(op);
    value = op.rdata;
  endtask

  task automatic check_registers_quiet();
    register_op op = new(OP_CHECK_ALL, 0, 0);
    register_wait(op);
  endtask
