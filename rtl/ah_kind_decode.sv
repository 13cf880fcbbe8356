// The response kind decode stands apart and is kept through synthesis and layout, because the
// shader's response protocol is the interface most likely to change late. A metal fix then
// reconnects a few named nets and spare gates; synthesis would otherwise merge the decode into
// its fan-out, and a patch would be whole cones.
module ah_kind_decode (
  input  logic [1:0] kind,
  output logic       is_ignore,
  output logic       is_accept,
  output logic       is_accept_end,
  output logic       is_error,
  output logic [1:0] bank_kind
);

  logic [1:0] kind_n;

  INVx1_ASAP7_75t_R u_keep_inv0 (.A (kind[0]), .Y (kind_n[0]));
  INVx1_ASAP7_75t_R u_keep_inv1 (.A (kind[1]), .Y (kind_n[1]));

  // kind events
  NOR2x1_ASAP7_75t_R u_keep_ignore (.A (kind[0]), .B (kind[1]), .Y (is_ignore));
  AND2x2_ASAP7_75t_R u_keep_accept (.A (kind[0]), .B (kind_n[1]), .Y (is_accept));
  AND2x2_ASAP7_75t_R u_keep_accept_end (.A (kind[1]), .B (kind_n[0]), .Y (is_accept_end));
  AND2x2_ASAP7_75t_R u_keep_error (.A (kind[0]), .B (kind[1]), .Y (is_error));

  // kind sent to the bank: kind 3 goes as an ignore
  AND2x2_ASAP7_75t_R u_keep_bank0 (.A (kind[0]), .B (kind_n[1]), .Y (bank_kind[0]));
  AND2x2_ASAP7_75t_R u_keep_bank1 (.A (kind[1]), .B (kind_n[0]), .Y (bank_kind[1]));

endmodule
