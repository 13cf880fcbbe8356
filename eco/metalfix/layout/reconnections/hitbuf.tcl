# abort, on the tops of both revisions
# kind 3 is no protocol error: the error count and capture enables go low, each on its B pin,
# which leaves the kept TIEHI u_keep_on without a load.
expect_same_net u_csr.u_error_enable.u_keep_count B u_csr.u_error_enable.u_keep_on H
expect_same_net u_csr.u_error_enable.u_keep_capture B u_csr.u_error_enable.u_keep_on H
connect_to_spare_tie u_csr.u_error_enable.u_keep_count B tielo
connect_to_spare_tie u_csr.u_error_enable.u_keep_capture B tielo

# revision 8'h02: bit 0 from a spare TIELO, bit 1 from a spare TIEHI
move_loads_to_spare_tie u_csr.u_revision.u_keep_rev0 H tielo
move_loads_to_spare_tie u_csr.u_revision.u_keep_rev1 L tiehi
