module hitbuf_csr_cells (revision, enable);
  output [1:0] revision;
  output enable;
  TIEHIx1_ASAP7_75t_R \u_csr.u_revision.u_keep_rev0  (
    .H(revision[0])
  );
  TIELOx1_ASAP7_75t_R \u_csr.u_revision.u_keep_rev1  (
    .L(revision[1])
  );
  TIEHIx1_ASAP7_75t_R \u_csr.u_error_enable.u_keep_on  (
    .H(enable)
  );
endmodule
