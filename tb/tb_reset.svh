  // resets: each at least 40 ns, four reg_clk cycles

  localparam real RESET_MIN_NS = 40.0;

  function automatic int reset_min_cycles();
    int cycles = $rtoi(RESET_MIN_NS / period_ns);
    if (cycles * period_ns < RESET_MIN_NS) cycles++;
    return cycles;
  endfunction

  // rst_n low for a number of clk cycles, applied by the falling-edge driver
  task automatic pulse_rst(int cycles);
    reset_request_cycles = cycles;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
  endtask

  task automatic pulse_reg_rst(int reg_cycles);
    @(negedge reg_clk);
    reg_rst_n = 0;
    rp_req = 0;
    repeat (reg_cycles) @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  // both resets from power-up
  task automatic reset_all();
    fork
      pulse_rst(reset_min_cycles() + 8);
      pulse_reg_rst(5);
    join
    repeat (4) @(posedge clk);
  endtask
