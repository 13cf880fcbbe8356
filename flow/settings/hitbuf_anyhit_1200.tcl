# 1.2 GHz grade
set sdc constraints/hitbuf_anyhit_1200.sdc
set report_sdcs {"" constraints/hitbuf_anyhit_1200.sdc}
