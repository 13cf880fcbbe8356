# bank rows
set bank_rows {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lappend bank_rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# candidates and ray begin and end, west edge, beside the middle row
set traversal_ports [ports_of {cand0_* cand1_* cand2_* cand3_* ray_beg_* ray_end_*}]
place_port_row $traversal_ports left [expr {$middle_y - $row_channel}] \
  [expr {$middle_top + $row_channel}] {M4 M6}

# distance updates, west edge, each beside its bank
foreach bank {0 1 2 3} {
  lassign [lindex $bank_rows $bank] from to
  place_port_row [ports_of dupd${bank}_*] left $from $to {M4 M6}
}

# return port, east edge, mid-height
place_port_row [ports_of {ret_*}] right $middle_y $middle_top {M4 M6}

# any-hit bus, north edge, in the free M7 column above the any-hit partition's shader-side pins
# The shader core's revised floorplan moves these ports to the east edge just above the middle
# row, in the same order.
lassign [lindex [m7_free_columns $die_width] 3] from to
place_port_row [ports_of {ah_req_* ah_rsp_*}] top [expr {$from + 2.0}] \
  [expr {$to - $partition_margin}] {M5 M7}

# register port, clocks, resets and scan, south edge, over the register port's channel
set south_ports [ports_of {clk rst_n reg_clk reg_rst_n rp_* scan_en scan_in* scan_out*}]
place_port_row $south_ports bottom [expr {$die_width * 0.25}] [expr {$die_width * 0.75}] {M5}
