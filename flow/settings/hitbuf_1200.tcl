# 1.2 GHz grade, built under the ECO's budgets as the release is
set sdc constraints/hitbuf_revb_1200.sdc
set report_sdcs {_revb constraints/hitbuf_revb_1200.sdc _reva constraints/hitbuf_1200.sdc}
