// The bank's response kind decode stands apart and is kept through synthesis and layout, because
// the shader's response protocol is the interface most likely to change late. A metal fix then
// reconnects a few named nets; synthesis would otherwise merge the decode into the update, end
// and commit logic, and a patch would be whole cones.
module bank_kind_decode (
  input  logic [1:0] kind,
  output logic       accept,
  output logic       end_search
);

  logic [0:0] kind_n;

  // kind 1 or 2 may commit
  XOR2x1_ASAP7_75t_R u_keep_accept (.A (kind[0]), .B (kind[1]), .Y (accept));

  // kind 2 ends the search
  INVx1_ASAP7_75t_R u_keep_inv0 (.A (kind[0]), .Y (kind_n[0]));
  AND2x2_ASAP7_75t_R u_keep_end (.A (kind[1]), .B (kind_n[0]), .Y (end_search));

endmodule
