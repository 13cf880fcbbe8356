# 1.2 GHz grade, built under the ECO's budgets as the release is
set sdc constraints/hitbuf_revb_1200.sdc
set report_sdcs {_revb constraints/hitbuf_revb_1200.sdc _reva constraints/hitbuf_1200.sdc}

# setup margin of the repairs after the tree
# Flat timing counts the top's port budgets from the mean clock arrival of every register in the
# hierarchy, about 25 ps before the mean of the top's own registers, which is all that the top
# sees beside the partitions' views. On the first grade layout that left ah_req_valid and
# ah_req_data[126] 6.9 and 2.7 ps short in flat timing at SS, while the top alone read them
# 16.4 and 20.6 ps inside. The repairs keep 25 ps in hand.
set setup_margin 25
