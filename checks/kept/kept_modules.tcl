# kept cells of the metal-fix modules, as the RTL instantiates them
# Each cell gives its type and, for each pin, the net of its module. Pins on one net must share
# a net in the netlist, and pins on different nets must not.

set kept_modules {
  ah_kind_decode {
    u_keep_inv0       {INVx1_ASAP7_75t_R  {A kind[0] Y kind_n[0]}}
    u_keep_inv1       {INVx1_ASAP7_75t_R  {A kind[1] Y kind_n[1]}}
    u_keep_ignore     {NOR2x1_ASAP7_75t_R {A kind[0] B kind[1] Y is_ignore}}
    u_keep_accept     {AND2x2_ASAP7_75t_R {A kind[0] B kind_n[1] Y is_accept}}
    u_keep_accept_end {AND2x2_ASAP7_75t_R {A kind[1] B kind_n[0] Y is_accept_end}}
    u_keep_error      {AND2x2_ASAP7_75t_R {A kind[0] B kind[1] Y is_error}}
    u_keep_bank0      {AND2x2_ASAP7_75t_R {A kind[0] B kind_n[1] Y bank_kind[0]}}
    u_keep_bank1      {AND2x2_ASAP7_75t_R {A kind[1] B kind_n[0] Y bank_kind[1]}}
  }
  bank_kind_decode {
    u_keep_accept {XOR2x1_ASAP7_75t_R {A kind[0] B kind[1] Y accept}}
    u_keep_inv0   {INVx1_ASAP7_75t_R  {A kind[0] Y kind_n[0]}}
    u_keep_end    {AND2x2_ASAP7_75t_R {A kind[1] B kind_n[0] Y end_search}}
  }
  csr_error_enable {
    u_keep_on      {TIEHIx1_ASAP7_75t_R {H on}}
    u_keep_count   {AND2x2_ASAP7_75t_R  {A rsp_kind_event B on Y perr_count}}
    u_keep_capture {AND2x2_ASAP7_75t_R  {A rsp_kind_event B on Y error_capture}}
  }
  hitbuf_revision {
    u_keep_rev0 {TIEHIx1_ASAP7_75t_R {H revision[0]}}
    u_keep_rev1 {TIELOx1_ASAP7_75t_R {L revision[1]}}
    u_keep_rev2 {TIELOx1_ASAP7_75t_R {L revision[2]}}
    u_keep_rev3 {TIELOx1_ASAP7_75t_R {L revision[3]}}
    u_keep_rev4 {TIELOx1_ASAP7_75t_R {L revision[4]}}
    u_keep_rev5 {TIELOx1_ASAP7_75t_R {L revision[5]}}
    u_keep_rev6 {TIELOx1_ASAP7_75t_R {L revision[6]}}
    u_keep_rev7 {TIELOx1_ASAP7_75t_R {L revision[7]}}
  }
}

# output pins of the kept cells
set kept_outputs {Y H L}

# the module's inputs, which logic must drive
set kept_inputs {kind[0] kind[1] rsp_kind_event}

# instances of the kept modules in each level's flat netlist
set kept_levels {
  hitbuf_bank   {u_rsp.u_kind_decode bank_kind_decode}
  hitbuf_anyhit {u_rsp.u_kind_decode ah_kind_decode}
  hitbuf        {u_csr.u_error_enable csr_error_enable u_csr.u_revision hitbuf_revision}
}
