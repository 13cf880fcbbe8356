# 1.2 GHz grade
set sdc constraints/hitbuf_bank_1200.sdc
set report_sdcs {"" constraints/hitbuf_bank_1200.sdc}

# power grid
# At 0.833 ns the grade's first routed bank drew 45.7 mW in the workload, and its VSS drop read
# 0.771% against the partition's 0.75% share, at the register file under the third M7 band
# (154.9, 30.5 um). Most of the current there runs sideways in M6 to the straps beside the band,
# so the M6 straps are widened from 0.544 um to 0.640 um, the widest that the deck allows
# (M6.W.2); 0.704 um read 0.63% and broke that rule.
set partition_m6_width 0.640

# slew and ports behind the repairs
# On the layout of commit 60b379a two HB1 hold cells that the second hold repair put on register
# file write data, 36 um from the macros, reached 364 and 354 ps of slew against 320 ps, and
# setup repair had rebuilt the logic behind ahs_slot[4] with no port buffer left (sign-off
# electrical). A second round of slew repair and hold repair follows, and ports left bare get a
# buffer at global routing, as at the top.
set hold_slew_rounds 2
set port_buffer BUFx4_ASAP7_75t_R
