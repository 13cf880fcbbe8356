# 1.2 GHz grade
set sdc constraints/hitbuf_anyhit_1200.sdc
set report_sdcs {"" constraints/hitbuf_anyhit_1200.sdc}

# repair aims at sign-off's timing
# On the first layout of the grade, placement read the bank 34 ps inside the clock and the global
# routes 41 ps outside it: the timing-driven placer had sized logic down to RVT on that estimate.
# Under the sign-off aim every step times as sign-off does, and high effort adds rounds of setup
# repair and places again on new logic.
set signoff_aim 1
set effort high
