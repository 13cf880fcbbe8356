`timescale 1ns / 1ps

// Bound into every bank_write by the derivative's bad-input cases (cases.sh). The
// committed-buffer writer reads ray_half, RAYS_PER_BANK bits, at the commit's 6-bit slot, and
// the linter warns of that index (WIDTHTRUNC) at 32 rays. The read is safe only if no slot at
// or above RAYS_PER_BANK ever commits; this probe fails the run at each commit that does (an
// assertion error; cases.sh lets the run go on, so that the bench's own checks still report).
// It is not an extra bench of the sign-off configurations, whose mutant runs flatten the bank.
module bank_commit_probe
  import hitbuf_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              commit_write,
  input logic [SLOT_W-1:0] commit_slot
);
  always @(posedge clk) begin
    if (rst_n && commit_write && commit_slot >= SLOT_W'(RAYS_PER_BANK)) begin
      $error("commit for slot %0d, at or above RAYS_PER_BANK %0d", commit_slot, RAYS_PER_BANK);
    end
  end
endmodule

bind bank_write bank_commit_probe u_commit_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .commit_write (commit_write),
  .commit_slot  (commit_slot)
);
