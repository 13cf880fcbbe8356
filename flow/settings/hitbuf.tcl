set partitions {hitbuf_bank hitbuf_anyhit}

# Layout is built under rev B's budgets, the tighter ones on the candidate and response ports,
# so the ECO needs no new flop. Reports time both revisions.
set sdc constraints/hitbuf_revb.sdc

# routing
set min_routing_layer M2
set max_routing_layer M7

# global placement
set place_density 0.65
set place_options {}

# scan: chains per clock, counted in the package
set scan_chains {clk SCAN_TOP_CLK reg_clk SCAN_TOP_REG}
set scan_chain_limit 1600

# clock tree
# no BUFx4: the tree builder used it to pad delay on long channel nets, which left slews over
# 110 ps at the register port's clock gates
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
# The builder asks for about 77 ps to balance the top against the partitions' insertion delays.
# Under 40 ps, a limit it could not reach, it left the top's registers 126 ps apart in flat timing,
# against 105 ps at 80. On the layouts of the finish-order fix (commit e670579), 80 gave 103.2 ps
# across the hierarchy at SS (the top's registers 423.8 to 513.9 ps), and 60 gives 66.8 ps.
set clock_max_skew 60

# Sign-off holds register clock pins to 60 ps of slew at the typical corner. The tree is built to
# that limit at the slow corner, which leaves the typical one a margin.
set clock_sink_slew 60

# slow clock nets get the largest clock buffer (cts stage), at the slew that the tree is built to
# at register pins
# On the gated partitions of release 1.3, clkbuf_4_4__f_clk (BUFx8) of the 1.2 GHz top drove 12
# leaf buffers with 91 to 100 ps of slew at SS, and the return port's skid registers below two of
# them came 46.0 ps after the mean of the port registers, against sign-off's 41.65 ps (5% of the
# period): clocks port_skew of hitbuf_1200, commit db6bb9c. With 9 such buffers resized at 60 ps
# the flow's own reading of that spread falls from 52.4 to 41.9 ps, and flat timing passes (setup
# +11.6 ps, hold +27.2 ps, skew 91.9 ps at SS); at 75 ps, 4 buffers, ah_rsp_ready missed setup by
# 3.7 ps. A wide net behind a small buffer can arise in any top's tree, so every top sets it; the
# release's top, signed off before it was seen with its port registers within 32.2 ps of their
# mean against 46.85 ps, takes it at its next rebuild.
set clock_net_slew 60

# clock gates this far from their driver get a buffer of their own, hung one stage up (cts stage)
# The tree is balanced before the buffer goes in, so below a leaf buffer it makes its gates'
# registers late by its own delay. On the 1.2 GHz top of commit 6fce03d the buffer of the csr's
# gates (61 ps) left 14 csr registers 38 ps behind the top's next latest. On the gated partitions
# of release 1.3 the crossbar's gated registers came 25 ps behind their leaf, and the hierarchy's
# skew was 110.3 ps at SS; hung one stage up, 102.2 ps (run record "Clock skew across the
# hierarchy, release 1.3").
set clock_gate_reach 40
set clock_gate_buffer_up 1

# the tree evened out again once the gates' buffers and the partitions' delays are in (cts stage)
# On the same layouts this took the skew from 102.2 to 98.1 ps at SS and the flat hold at the
# crossbar's port registers from -19.9 to +36.7 ps. A tighter tree (45 ps, evened to 30 ps) gave
# 76.3 ps but moved rev B's clock arrival 1.16 ps from rev A's (same record).
set clock_tree_repair_skew 40

# the any-hit partition's own tree is about 50 ps shorter than a bank's
set partition_clock_delays {hitbuf_anyhit 1}
set partition_clock_buffer BUFx4_ASAP7_75t_R

# hold repair keeps 10 ps in hand, as in the partitions
set hold_margin 10

# repair on the routed design
# The begin port's valid also selects the allocator's next offer (commit b55a79d), so the repairs
# before routing give its net strong buffers. On the first layout of that RTL, routing then left
# ray_beg_valid to u_alloc.beg_port_valid 15.2 ps short of hold at SS, where the flop's clock comes
# 76 ps after the reference register's. The routed design is repaired on the port budgets that
# sign-off takes. The repair of slew and capacitance stays out: on the next layout it added 695
# buffers to long wires, and ah_req_data[29] fell from 50.4 to 5.4 ps of setup slack.
set routed_setup_margin 25
set routed_repair_rereads_sdc 1
set routed_repair_skips_design 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# slew margin of the placement repair, which builds the scan_en tree: on the layout of commit
# 1c2f27b a BUFx2 that it placed drove 43 scan enables, which reached 361 ps after routing against
# the 320 ps limit (sign-off electrical). Two repairs after hold (the partitions' one, and one of
# the case-analysis trees alone) strung hold cells on the reset and scan paths at the top and left
# setup 581 and 866 ps short, so the margin is kept where the tree is built instead.
set place_slew_margin 20

# ports that repair leaves wired straight to a gate get a buffer at global routing
set port_buffer BUFx4_ASAP7_75t_R

# clock nets that reach no register stay on M4 and up, where trunks run
set min_clock_routing_layer M4

# the any-hit bus on layers apart from the clock
# Rev B's ECO moves the any-hit bus from the north edge to the east edge and removes its repeater
# chains from the east channel, where the top's clock trunk to the north-east runs on M6 and M7.
# In the layout of commit e43c1f0 the bus ran there on M3, M5 and M7, and the clock wires that lost
# its coupling in rev B arrived up to 5.223 ps earlier than in rev A, against 1 ps. From global
# routing to detailed routing the bus's nets keep to M2 to M4 (flow/common/net_layers.tcl).
set bus_ports {ah_req_* ah_rsp_*}
set bus_layers M2-M4

# global routing: a quarter of each layer's capacity is left for detailed routing, as the platform does
set routing_adjustment 0.25

# timing reports: label and constraints
set report_sdcs {_revb constraints/hitbuf_revb.sdc _reva constraints/hitbuf.sdc}
