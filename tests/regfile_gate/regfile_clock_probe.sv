// A bench sets the flags of the coming edge, triggers sample_now late in the
// low phase of clk, once every enable has settled, and check_now at the
// falling edge that ends the cycle.
package regfile_probe_pkg;

  // flags of the coming clock edge
  bit quiet = 1'b0;
  bit shift = 1'b0;
  int expected_read_pulses = -1;
  int expected_write_pulses = -1;

  event sample_now;
  event check_now;

  int failures = 0;
  int read_pulses = 0;
  int write_pulses = 0;
  int quiet_checks = 0;
  int shift_checks = 0;
  int access_checks = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 10) begin
      $display("error: %s", message);
    end
  endfunction

endpackage

// Bound into every register file macro, so that it finds the macros in the RTL
// and in the flattened netlists of the mutant runs alike.
module regfile_clock_probe (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  import regfile_probe_pkg::*;

  string where = $sformatf("%m");
  int cycle_read_pulses = 0;
  int cycle_write_pulses = 0;

  always @(posedge rclk) begin
    cycle_read_pulses = cycle_read_pulses + 1;
    read_pulses = read_pulses + 1;
  end

  always @(posedge wclk) begin
    cycle_write_pulses = cycle_write_pulses + 1;
    write_pulses = write_pulses + 1;
  end

  // the coming edge's enables and flags
  bit sampled = 1'b0;
  bit read_enable;
  bit write_enable;
  bit cycle_quiet;
  bit cycle_shift;
  int cycle_expected_read;
  int cycle_expected_write;

  always @(sample_now) begin
    sampled = 1'b1;
    read_enable = (ren_in === 1'b1);
    write_enable = (wen_in === 1'b1);
    cycle_quiet = quiet;
    cycle_shift = shift;
    cycle_expected_read = expected_read_pulses;
    cycle_expected_write = expected_write_pulses;
  end

  function automatic void check_pin(string pin, int pulses, bit enable, int expected);
    if (pulses > 1) begin
      fail($sformatf("%s: %s pulsed %0d times in one cycle", where, pin, pulses));
    end
    if (expected < 0 && enable && pulses == 0) begin
      fail($sformatf("%s: %s did not pulse while its exact enable was high", where, pin));
    end
    if (cycle_shift && enable) begin
      fail($sformatf("%s: %s's exact enable is high in a shift cycle", where, pin));
    end
    if (cycle_shift && pulses != 1) begin
      fail($sformatf("%s: %s pulsed %0d times in a shift cycle, expected 1", where, pin, pulses));
    end
    if (cycle_quiet && pulses != 0) begin
      fail($sformatf("%s: %s pulsed in a quiet cycle", where, pin));
    end
    if (expected >= 0 && pulses != expected) begin
      fail($sformatf("%s: %s pulsed %0d times, expected %0d", where, pin, pulses, expected));
    end
  endfunction

  always @(check_now) begin
    if (sampled) begin
      check_pin("rclk", cycle_read_pulses, read_enable, cycle_expected_read);
      check_pin("wclk", cycle_write_pulses, write_enable, cycle_expected_write);
      if (cycle_quiet) quiet_checks = quiet_checks + 1;
      if (cycle_shift) shift_checks = shift_checks + 1;
      if (read_enable || write_enable) access_checks = access_checks + 1;
    end
    sampled = 1'b0;
    cycle_read_pulses = 0;
    cycle_write_pulses = 0;
  end

endmodule
