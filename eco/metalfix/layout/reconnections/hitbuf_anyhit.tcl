# abort: the kind goes to the bank as it came, kind 3 included
# u_keep_bank0 = AND2(A = kind[0], B = kind_n[1]) and u_keep_bank1 = AND2(A = kind[1], B = kind_n[0]);
# each B moves to the net of its own A.
expect_same_net u_rsp.u_kind_decode.u_keep_bank0 B u_rsp.u_kind_decode.u_keep_inv1 Y
expect_same_net u_rsp.u_kind_decode.u_keep_bank1 B u_rsp.u_kind_decode.u_keep_inv0 Y
connect_to_pin u_rsp.u_kind_decode.u_keep_bank0 B u_rsp.u_kind_decode.u_keep_bank0 A
connect_to_pin u_rsp.u_kind_decode.u_keep_bank1 B u_rsp.u_kind_decode.u_keep_bank1 A
