set partitions {}

# synthesis at high effort
# The outline is frozen at 174 rows by 3231 sites. With the kept kind decode of release 1.2, the
# default effort gave 4279.1 um2 of cells, 52.62% of the core against the specification's 52%
# (the project's tolerance is 0.5 points); high effort gives 4258.9 um2, 52.4%, for the same
# estimated miss of 34 ps on the port path to xb_ready.
set synth_effort high
set sdc constraints/hitbuf_bank.sdc

# routing
set min_routing_layer M2
set max_routing_layer M6

# outline, frozen at the RTL freeze (commit 29458b5): 174 rows by 3231 sites, 175.554 by 48.060 um,
# the outline that the limits hold as a goal (flow/floorplan/hitbuf_bank.tcl sized it). The finish
# order's fix after the freeze (rotating priority in bank_ray) added about 40 um2 of cells, which
# would have grown the outline by one row and twelve sites; the cells fill the frozen outline instead.
set bank_rows 174
set bank_sites 3231

# global placement
# The logic west of the register files fills about 65% of its own area, and the committed distance
# file's read ports crowd the routes there; a lower target spreads it toward the register files.
set place_density 0.55
set place_options {}

# The committed distance file's read ports are AND-OR trees of OA22, OA331, OA332 and AND4 gates,
# which make up half the cells where global routing overflows; a site of padding spreads them.
set padded_masters {OA22x* OA331x* OA332x* OA333x* AND4x* AND5x*}
set padding_sites 1

# scan: chains per clock, counted in the package
set scan_chains {clk SCAN_BANK}
set scan_chain_limit 1600

# placement repair: a buffer at every port
set buffer_ports 1

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 40

# hold repair aims past zero: flat timing reads a partition's hold a few ps worse than alone
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global routing repair: slew and load are repaired again once hold cells are in
set repair_after_hold 1

# routed repair
# The netlist built at high effort missed setup by 7.7 ps at finish, on one register of the
# return queue (u_ret.queue_hit); setup and hold are repaired once more on extracted parasitics.
set routed_setup_margin 5

# clock nets that reach no register stay on M4 and up, where trunks run
set min_clock_routing_layer M4

# global routing: a quarter of each layer's capacity is left for detailed routing, as the platform does
set routing_adjustment 0.25

# detailed routing
# M5 is kept this far from the register files' M4 pin column, so that no via lands on a pin
set pin_via_layer M5
set pin_via_clearance 0.1

# timing reports: label and constraints
set report_sdcs {"" constraints/hitbuf_bank.sdc}
