module hitbuf_csr_cells (revision, enable);
  output [1:0] revision;
  output enable;
  TIELOx1_ASAP7_75t_R \u_csr.u_revision.u_keep_rev0  (
    .L(revision[0])
  );
  TIEHIx1_ASAP7_75t_R \u_csr.u_revision.u_keep_rev1  (
    .H(revision[1])
  );
  TIELOx1_ASAP7_75t_R \u_csr.u_error_enable.u_keep_on  (
    .L(enable)
  );
endmodule
