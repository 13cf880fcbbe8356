// The enables of the kind-3 error count and capture stand apart and are kept through synthesis
// and layout, so a metal fix turns both off by moving one pin of each gate to a spare tie.
// Synthesis would otherwise merge them into the counter and the error capture logic.
module csr_error_enable (
  input  logic rsp_kind_event,
  output logic perr_count,
  output logic error_capture
);

  logic on;

  TIEHIx1_ASAP7_75t_R u_keep_on (.H (on));
  AND2x2_ASAP7_75t_R u_keep_count (.A (rsp_kind_event), .B (on), .Y (perr_count));
  AND2x2_ASAP7_75t_R u_keep_capture (.A (rsp_kind_event), .B (on), .Y (error_capture));

endmodule
