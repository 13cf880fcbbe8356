`timescale 1ns / 1ps

// the wrapper's word count: the bank's 64 at 32 rays per bank, else 128
`ifndef REGFILE_WORDS
`define REGFILE_WORDS 128
`endif

// Cycles that drive an exact enable without its clock enable hold rst_n low,
// where the wrapper's checks are disarmed. No cycle reads and writes one word.
module regfile_gate_tb;

  localparam int WORDS = `REGFILE_WORDS;
  localparam int ADDR_W = $clog2(WORDS);

  real period_ns;
  int unsigned seed;
  logic clk = 1'b0;
  logic clocks_on = 1'b0;

  logic        rst_n;
  logic        scan_en;
  logic        rd_clock_en;
  logic        rd_en;
  logic [ADDR_W-1:0] rd_addr;
  logic [63:0] rd_data;
  logic        wr_clock_en;
  logic        wr_en;
  logic [ADDR_W-1:0] wr_addr;
  logic [63:0] wr_data;

  hitbuf_regfile #(
    .WORDS (WORDS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_clock_en (rd_clock_en),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_clock_en (wr_clock_en),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  // clock
  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // every macro clock pin is watched by a probe of its own
  bind fakeregfile_128x64 regfile_clock_probe u_clock_probe (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
  );

  bind fakeregfile_64x64 regfile_clock_probe u_clock_probe (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
  );

  // the probes' cycle: checked at the falling edge, sampled a quarter period
  // later, once the inputs driven at that edge have settled
  always @(negedge clk) begin
    -> regfile_probe_pkg::check_now;
    #(period_ns / 4.0);
    -> regfile_probe_pkg::sample_now;
  end

  // reference of the stored words and the read data
  logic [63:0] words [WORDS];
  logic        word_known [WORDS];
  logic [63:0] expected_rd_data;
  logic        rd_data_known = 1'b0;

  int cycles = 0;
  int failures = 0;
  int reads_done = 0;
  int writes_done = 0;
  int shut_cycles = 0;
  int shift_cycles = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 10) begin
      $display("error: cycle %0d: %s", cycles, message);
    end
  endfunction

  // one clock cycle
  // Inputs change at the falling edge, while the gates' latches are open. The
  // probe counts the cycle's pulses up to the next falling edge, glitches
  // included, against the number expected here.
  task automatic step(input logic reset_n, input logic shift, input logic read_clock, input logic read,
                      input logic write_clock, input logic write, input logic [ADDR_W-1:0] read_addr,
                      input logic [ADDR_W-1:0] write_addr, input logic [63:0] write_data);
    logic read_done;
    logic write_done;

    rst_n = reset_n;
    scan_en = shift;
    rd_clock_en = read_clock;
    rd_en = read;
    rd_addr = read_addr;
    wr_clock_en = write_clock;
    wr_en = write;
    wr_addr = write_addr;
    wr_data = write_data;
    regfile_probe_pkg::shift = shift;
    regfile_probe_pkg::expected_read_pulses = (read_clock || shift) ? 1 : 0;
    regfile_probe_pkg::expected_write_pulses = (write_clock || shift) ? 1 : 0;

    read_done = read && read_clock && !shift;
    write_done = write && write_clock && !shift;

    @(posedge clk);
    @(negedge clk);
    cycles = cycles + 1;

    if (read_done) begin
      expected_rd_data = words[read_addr];
      rd_data_known = word_known[read_addr];
      reads_done = reads_done + 1;
    end
    if (write_done) begin
      words[write_addr] = write_data;
      word_known[write_addr] = 1'b1;
      writes_done = writes_done + 1;
    end
    if (!read_clock || !write_clock) begin
      shut_cycles = shut_cycles + 1;
    end
    if (shift) begin
      shift_cycles = shift_cycles + 1;
    end

    if (rd_data_known && rd_data !== expected_rd_data) begin
      fail($sformatf("rd_data %h, expected %h (rd_en %0b, rd_clock_en %0b, scan_en %0b, word %0d)",
                     rd_data, expected_rd_data, read, read_clock, shift, read_addr));
    end
  endtask

  task automatic idle(input logic reset_n);
    step(reset_n, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, '0, '0, 64'd0);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // a write address other than the read address
  function automatic logic [ADDR_W-1:0] other_addr(input logic [ADDR_W-1:0] addr);
    return addr + ADDR_W'($urandom_range(1, WORDS - 1));
  endfunction

  // one cycle of random inputs
  // With rst_n high an exact enable goes only with its clock enable (or in
  // shift, which holds the macro's enables off).
  task automatic random_step(input logic reset_n);
    logic shift;
    logic read_clock;
    logic read;
    logic write_clock;
    logic write;
    logic [ADDR_W-1:0] read_addr;

    shift = ($urandom_range(0, 7) == 0);
    read_clock = $urandom_range(0, 1) != 0;
    read = $urandom_range(0, 1) != 0;
    write_clock = $urandom_range(0, 1) != 0;
    write = $urandom_range(0, 1) != 0;
    if (reset_n && !shift) begin
      read = read && read_clock;
      write = write && write_clock;
    end
    read_addr = ADDR_W'($urandom());
    step(reset_n, shift, read_clock, read, write_clock, write, read_addr, other_addr(read_addr), random_word());
  endtask

  // every word read back
  task automatic read_all();
    for (int word = 0; word < WORDS; word++) begin
      step(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, ADDR_W'(word), '0, 64'd0);
    end
    idle(1'b1);
  endtask

  // one illegal cycle right after reset, before the macro's own check arms
  task automatic inject_fault(input string name);
    case (name)
      "same_word": step(1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, ADDR_W'(5), ADDR_W'(5), random_word());
      "read_without_clock_enable": step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, ADDR_W'(5), '0, 64'd0);
      "write_without_clock_enable": step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, '0, ADDR_W'(5), random_word());
      default: fail($sformatf("unknown fault %s", name));
    endcase
  endtask

  string fault;

  initial begin
    period_ns = 0.937;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int word = 0; word < WORDS; word++) begin
      word_known[word] = 1'b0;
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    rd_clock_en = 1'b0;
    rd_en = 1'b0;
    rd_addr = '0;
    wr_clock_en = 1'b0;
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = 64'd0;
    clocks_on = 1'b1;
    @(negedge clk);

    // reset, both gates shut
    repeat (4) idle(1'b0);

    // bad inputs for the wrapper's own checks, which must fail the run: only
    // the project's cases select one, and never the sign-off runs
    if ($value$plusargs("fault=%s", fault)) begin
      inject_fault(fault);
    end

    // every word written, then read back
    for (int word = 0; word < WORDS; word++) begin
      step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, '0, ADDR_W'(word), random_word());
    end
    read_all();

    // each combination of the four enables, in function and in shift, under
    // reset since some drive an exact enable without its clock enable
    for (int shift = 0; shift < 2; shift++) begin
      for (int combination = 0; combination < 16; combination++) begin
        logic [ADDR_W-1:0] read_addr;
        read_addr = ADDR_W'($urandom());
        step(1'b0, shift[0], combination[3], combination[2], combination[1], combination[0],
             read_addr, other_addr(read_addr), random_word());
        idle(1'b0);
      end
    end

    // the legal combinations after reset
    for (int shift = 0; shift < 2; shift++) begin
      for (int combination = 0; combination < 16; combination++) begin
        logic [ADDR_W-1:0] read_addr;
        if (shift == 0 && ((combination[2] && !combination[3]) || (combination[0] && !combination[1]))) begin
          continue;
        end
        read_addr = ADDR_W'($urandom());
        step(1'b1, shift[0], combination[3], combination[2], combination[1], combination[0],
             read_addr, other_addr(read_addr), random_word());
        idle(1'b1);
      end
    end

    // random, in and out of reset
    for (int block = 0; block < 8; block++) begin
      repeat (250) random_step(block[0]);
    end

    read_all();

    // the last cycle's pulses are checked at its falling edge
    @(negedge clk);
    #(period_ns / 8.0);
    $display("cycles %0d, reads %0d, writes %0d, cycles with a gate shut %0d, shift cycles %0d",
             cycles, reads_done, writes_done, shut_cycles, shift_cycles);
    $display("pulses rclk %0d, wclk %0d; failures %0d of the data, %0d of the clock pins",
             regfile_probe_pkg::read_pulses, regfile_probe_pkg::write_pulses, failures,
             regfile_probe_pkg::failures);
    if (failures == 0 && regfile_probe_pkg::failures == 0 && regfile_probe_pkg::shift_checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    wait (clocks_on);
    #(period_ns * 20000.0);
    $display("error: watchdog, the run did not finish within 20000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
