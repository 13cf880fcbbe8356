set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set west_end [expr {$partition_margin + 8.360 + $macro_halo_x}]
set shader_start [expr {$die_width * 0.72}]

# banks 0 and 1, north
# The partition sits in the middle row, east. Banks 0 and 1 are north of it and banks 2 and 3
# south; the shader-side bus leaves from the north edge's east end, toward the top's north edge
# (toward its east edge after the shader core's pin move).
set north_ports [ports_of {ahq0_* ahs0_* ahq1_* ahs1_*}]
place_port_row $north_ports top $west_end [expr {$shader_start - 0.5}] {M3 M5}

# shader-side bus, north edge, east end
set shader_ports [ports_of {ah_req_* ah_rsp_*}]
place_port_row $shader_ports top $shader_start [expr {$die_width - $partition_margin}] {M3 M5}

# banks 2 and 3, south
set south_ports [ports_of {ahq2_* ahs2_* ahq3_* ahs3_*}]
place_port_row $south_ports bottom $west_end [expr {$shader_start - 0.5}] {M3 M5}

# events, clock and scan toward the crossbar region and the register port, west edge
set west_ports [ports_of {clk rst_n scan_en scan_in* scan_out* st_*}]
place_port_row $west_ports left [expr {$partition_margin + 0.5}] [expr {$die_height - $partition_margin}] {M6}
