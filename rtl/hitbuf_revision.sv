// The revision (ID[15:8]) comes from one tie cell per bit, so a metal fix changes it by moving
// a bit's loads to a spare tie of the other value. Every cell is kept through synthesis and
// layout by its u_keep_ name; synthesis would otherwise fold the constant into the read logic.
module hitbuf_revision (
  output logic [7:0] revision
);

  // 8'h01
  TIEHIx1_ASAP7_75t_R u_keep_rev0 (.H (revision[0]));
  TIELOx1_ASAP7_75t_R u_keep_rev1 (.L (revision[1]));
  TIELOx1_ASAP7_75t_R u_keep_rev2 (.L (revision[2]));
  TIELOx1_ASAP7_75t_R u_keep_rev3 (.L (revision[3]));
  TIELOx1_ASAP7_75t_R u_keep_rev4 (.L (revision[4]));
  TIELOx1_ASAP7_75t_R u_keep_rev5 (.L (revision[5]));
  TIELOx1_ASAP7_75t_R u_keep_rev6 (.L (revision[6]));
  TIELOx1_ASAP7_75t_R u_keep_rev7 (.L (revision[7]));

endmodule
