# 1.2 GHz grade
set sdc constraints/hitbuf_bank_1200.sdc
set report_sdcs {"" constraints/hitbuf_bank_1200.sdc}
