# 1.2 GHz grade, built under the ECO's budgets as the release is
set sdc constraints/hitbuf_revb_1200.sdc
set report_sdcs {_revb constraints/hitbuf_revb_1200.sdc _reva constraints/hitbuf_1200.sdc}

# the grade has no rev B, so its any-hit bus keeps the router's choice of layers
unset bus_ports bus_layers

# setup margin of the repairs after the tree
# Flat timing counts the top's port budgets from the mean clock arrival of every register in the
# hierarchy, about 25 ps before the mean of the top's own registers, which is all that the top
# sees beside the partitions' views. On the first grade layout that left ah_req_valid and
# ah_req_data[126] 6.9 and 2.7 ps short in flat timing at SS, while the top alone read them
# 16.4 and 20.6 ps inside. The repairs keep 25 ps in hand.
set setup_margin 25

# the top's tree limit
# On the layout of commit f45c1e6 the tree builder kept back 61 ps of the release's 60 ps limit for
# what cells, legalizing and routing add, and reported that about 74 ps would leave room, so none
# was left for balancing: the top's registers spread over 119.2 ps (420.4 to 539.6 ps in flat
# timing at SS, the crossbar's and the allocator's latest), over the 100 ps across the hierarchy.
# The grade's limit was 75 ps. With the clock gates' buffers hung one stage up (below), 75 ps
# left the crossbar's store registers at 523.0 ps and the hierarchy's skew at 100.9 ps at SS;
# 65 ps gives 93.7 ps (flat timing of the trial layout, 2026-12-25).
set clock_max_skew 65

# no repair of the tree after the gates' buffers (cts stage)
# On the gated partitions of release 1.3, evening the tree out to 30 or 40 ps brought the hierarchy's
# skew from 96.1 to 85.9 ps at SS but left scan_in[9] to u_bank1's registers 22.1 ps short in
# flat timing at SS (run record "Clock skew across the hierarchy, release 1.3").
unset clock_tree_repair_skew

# repair on the routed design
# With the slow clock nets' buffers resized (clock_net_slew) the repairs before routing left
# u_alloc.below_limit[50] 9.2 ps and scan_out[9] 5.7 ps short; the routed design is repaired with
# the same margin as the others.
set routed_setup_margin 25
unset routed_repair_rereads_sdc routed_repair_skips_design

# The layout is built to rev B's budgets, which the grade is not signed off with. On the first
# layout of commit b55a79d the routed repair stopped at ah_rsp_tag[5], 14.8 ps short under rev B's
# 515 ps response budget, and left ah_req_data[49] 3.0 ps short, which flat timing under rev A's
# budgets read 12.8 ps short. The repair goes on to the ends within reach.
set routed_repair_closes_reachable 1
