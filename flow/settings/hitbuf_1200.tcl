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
# On the gated partitions of release 1.3, repair_clock_tree at 30 or 40 ps brought the hierarchy's
# skew from 96.1 to 85.9 ps at SS but left scan_in[9] to u_bank1's registers 22.1 ps short in
# flat timing at SS (run record "Clock skew across the hierarchy, release 1.3").
unset clock_tree_repair_skew

# repair on the routed design
# With that tree the repairs before routing left u_alloc.below_limit[50] 9.2 ps and scan_out[9]
# 5.7 ps short; the routed design is repaired with the same margin as the others.
set routed_setup_margin 25

# the scan enable's tree through the routed repair
# On the layout of commit 6fce03d the routed repair, which sees no slew on a net under case
# analysis, sized load_slew9587 down from BUFx10 to BUFx2; its 34 loads 26 um away then reached
# 336 ps at SS against the 320 ps limit (sign-off electrical).
# The cause is general. Every level holds scan_en by case analysis, and the banks of both grades
# and the grade's any-hit partition run the same routed repair. On release 1.2's layouts (commit
# 7356d60) those repairs resized none of their trees' buffers (175, 159 and 64).
set keep_case_trees 1

# new gates between repeaters join the groups that their buffer chains reach
# On the layout of commit 6fce03d the placement's setup repair left remap10622, a NOR2 with only
# repeaters on its nets, and one more gate in the south channel (check-floorplan).
# The cause is general to the top, the one level with groups. The release's layout of commit
# 7356d60 has remap12334, an INVx2 between two repeaters, free in a channel at (162.9, 126.1) um;
# its buffer chains reach the crossbar's group. The channel check passes an inverter as a repeater.
set join_through_buffers 1

# clock gates' buffers hang one stage up (cts stage)
# On the grade's layout of commit 6fce03d the buffer of the csr's clock gates (clockgate$_1 and
# clockgate$_2), 61 ps, came after the tree was balanced and left 14 csr registers at 546.5 ps at
# SS, 38 ps behind the next latest of the top, and the hierarchy's skew at 123 ps against 100 ps.
# The cause is general to the top, the one level that sets clock_gate_reach. In the release's
# layout of commit 7356d60 the buffer of clockgate$_96 adds 45.9 ps at SS, and its registers
# (u_csr.read_hold[27] to [31]) arrive at 497.0 to 497.4 ps in rev A's flat timing at SS, 0.7 ps
# before the top's latest and 8.4 ps before the hierarchy's (the any-hit partition, 505.8 ps).
set clock_gate_buffer_up 1
