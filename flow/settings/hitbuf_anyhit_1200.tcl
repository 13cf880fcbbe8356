# 1.2 GHz grade
set sdc constraints/hitbuf_anyhit_1200.sdc
set report_sdcs {"" constraints/hitbuf_anyhit_1200.sdc}

# routed repair
# At 833 ps the response registers to bank 3 (u_rsp.g_send[3]) reached their output ports 20.8 ps
# late at finish: their clock arrives 38 ps after the tree's mean and the SDFHx1 flops drove their
# port buffers unsized. Setup and hold are repaired once more on extracted parasitics (+9.8 ps
# setup and +10.8 ps hold at finish in a trial build).
set routed_setup_margin 10
