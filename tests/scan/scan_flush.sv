package scan_flush_pkg;
  int macros_watched;
  int macro_misses;
endpackage

// bound into every macro: its enables must stay low while scan_en is 1
module scan_flush_macro_watch (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  string scope;

  initial begin
    scope = $sformatf("%m");
    scan_flush_pkg::macros_watched++;
  end

  task automatic miss(string what);
    scan_flush_pkg::macro_misses++;
    if (scan_flush_pkg::macro_misses <= 10) begin
      $display("macro %s: %s (ren_in %b, wen_in %b) at %0t", scope, what, ren_in, wen_in, $time);
    end
  endtask

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      miss("read enable at a read clock edge");
    end
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      miss("write enable at a write clock edge");
    end
  end

  // time 0 is left out, while the netlist's nets leave X
  always @(ren_in, wen_in) begin
    if ($time > 0 && (ren_in !== 1'b0 || wen_in !== 1'b0)) begin
      miss("enable left low");
    end
  end

endmodule

bind fakeregfile_128x64 scan_flush_macro_watch macro_watch (.rclk, .wclk, .ren_in, .wen_in);
bind fakeregfile_64x64 scan_flush_macro_watch macro_watch (.rclk, .wclk, .ren_in, .wen_in);

module scan_flush;

  `include "scan_flush_level.svh"

  // shift at 100 MHz
  localparam time HALF_PERIOD = 5ns;

  // Each chain gets an alternating pattern as long as the longest chain, then a walking one
  // that passes through the whole chain. Both are shifted by the chain's number, so two chains
  // of one length that were crossed would miss.
  localparam int LONGEST = max_length();
  localparam int ALTERNATING = LONGEST;
  localparam int PATTERN = ALTERNATING + LONGEST + CHAINS;
  localparam int CYCLES = LONGEST + PATTERN;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return 1'((cycle + chain) % 2);
    end
    return 1'(cycle == ALTERNATING + chain);
  endfunction

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_flush_dut.svh"

  always #(HALF_PERIOD) clk = ~clk;

  int checked [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];
  logic expected;
  int failed_chains;
  int sum_of_lengths;

  // Bit k of a pattern goes in before rising edge k + 1. A chain of N flops shows it after edge
  // k + N, inverted when N is odd, since every SDFH stage drives QN.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
      first_miss[chain] = -1;
    end

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < PATTERN) begin
          expected = pattern_bit(chain, cycle - LENGTH[chain]) ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
              $display("chain %0d: scan_out %b, expected %b, at shift cycle %0d", chain, scan_out[chain], expected, cycle);
            end
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      sum_of_lengths += LENGTH[chain];
      if (misses[chain] == 0 && checked[chain] == PATTERN) begin
        $display("scan %s chain %0d length %0d: pass", LEVEL, chain, LENGTH[chain]);
      end else begin
        failed_chains++;
        $display("scan %s chain %0d length %0d: MISS, %0d of %0d bits wrong from shift cycle %0d", LEVEL, chain,
          LENGTH[chain], misses[chain], checked[chain], first_miss[chain]);
      end
    end
    if (sum_of_lengths != FLOPS) begin
      $display("scan %s: MISS, the chains hold %0d flops of the netlist's %0d", LEVEL, sum_of_lengths, FLOPS);
    end
    if (scan_flush_pkg::macros_watched != MACROS) begin
      $display("scan %s: MISS, %0d of %0d macros watched", LEVEL, scan_flush_pkg::macros_watched, MACROS);
    end
    if (scan_flush_pkg::macro_misses != 0) begin
      $display("scan %s: MISS, %0d macro enable events during shift", LEVEL, scan_flush_pkg::macro_misses);
    end

    if (failed_chains == 0 && sum_of_lengths == FLOPS && scan_flush_pkg::macros_watched == MACROS
        && scan_flush_pkg::macro_misses == 0) begin
      $display("scan flush of %s: %0d chains, %0d flops, %0d shift cycles, %0d macros held off: pass", LEVEL, CHAINS,
        FLOPS, CYCLES, MACROS);
    end else begin
      $display("scan flush of %s: %0d of %0d chains missed: MISS", LEVEL, failed_chains, CHAINS);
      $error("scan flush of %s missed", LEVEL);
    end
    $finish;
  end

endmodule
