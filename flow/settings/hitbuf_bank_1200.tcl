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
