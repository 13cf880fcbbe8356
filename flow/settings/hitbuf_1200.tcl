# 1.2 GHz grade, built under the ECO's budgets as the release is
set sdc constraints/hitbuf_revb_1200.sdc
set report_sdcs {_revb constraints/hitbuf_revb_1200.sdc _reva constraints/hitbuf_1200.sdc}

# repair aims at sign-off's timing, at high effort, as in the partitions
set signoff_aim 1
set effort high
