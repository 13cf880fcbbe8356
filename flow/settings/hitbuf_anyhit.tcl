set partitions {}
set sdc constraints/hitbuf_anyhit.sdc

# routing
set min_routing_layer M2
set max_routing_layer M6

# global placement
set place_density 0.65
set place_options {}

# scan: chains per clock, counted in the package
set scan_chains {clk SCAN_ANYHIT}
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

# clock nets that reach no register stay on M4 and up, where trunks run
set min_clock_routing_layer M4

# global routing: a quarter of each layer's capacity is left for detailed routing, as the platform does
set routing_adjustment 0.25

# detailed routing
# M5 is kept this far from the register files' M4 pin column, so that no via lands on a pin
set pin_via_layer M5
set pin_via_clearance 0.1

# timing reports: label and constraints
set report_sdcs {"" constraints/hitbuf_anyhit.sdc}
