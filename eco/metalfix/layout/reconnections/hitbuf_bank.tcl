# abort: the bank's search ends on kind 2 or 3, that is on kind[1] alone
# u_keep_end = AND2(A = kind[1], B = kind_n[0]); B moves to kind[1], the net of A.
expect_same_net u_rsp.u_kind_decode.u_keep_end B u_rsp.u_kind_decode.u_keep_inv0 Y
connect_to_pin u_rsp.u_kind_decode.u_keep_end B u_rsp.u_kind_decode.u_keep_end A
