# M6 tracks beside the mirrored partitions
# Over each mirrored partition's height the M6 tracks take the offset of its mirrored pins; a free
# pitch is left where the offset changes, so no two tracks stand closer than the pitch. The
# partitions lay their tracks as the top does, so a pin of theirs stands at the grid's origin
# offset from their own edge.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_x [$m6_grid getGridX]
set m6_y [$m6_grid getGridY]
set m6_x_step [expr {[lindex $m6_x 1] - [lindex $m6_x 0]}]
set m6_step [expr {[lindex $m6_y 1] - [lindex $m6_y 0]}]
set m6_origin [lindex $m6_y 0]
set m6_end [lindex $m6_y end]

set shifted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    set offset [expr {([$box yMax] - $m6_origin) % $m6_step}]
    lappend shifted [list [$box yMin] [$box yMax] $offset]
  }
}
set shifted [lsort -integer -index 0 $shifted]

odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX [lindex $m6_x 0] [llength $m6_x] $m6_x_step
set next $m6_origin
foreach range $shifted {
  lassign $range low high offset
  set count [expr {($low - $m6_step - $next) / $m6_step + 1}]
  $m6_grid addGridPatternY $next $count $m6_step
  set last [expr {$next + ($count - 1) * $m6_step}]
  set first [expr {$last + $m6_step + ($offset - ($last + $m6_step)) % $m6_step}]
  set count [expr {($high - $first) / $m6_step + 1}]
  $m6_grid addGridPatternY $first $count $m6_step
  set last [expr {$first + ($count - 1) * $m6_step}]
  set next [expr {$last + $m6_step + ($m6_origin - ($last + $m6_step)) % $m6_step}]
}
$m6_grid addGridPatternY $next [expr {($m6_end - $next) / $m6_step + 1}] $m6_step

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
# beside the mirrored banks the M6 tracks are shifted, so their ports keep to M4
foreach bank {0 1 2 3} {
  lassign [lindex $bank_rows $bank] from to
  set layers {M4 M6}
  if {[[$block findInst u_bank$bank] getOrient] eq "MX"} {
    set layers {M4}
  }
  place_port_row [ports_of dupd${bank}_*] left $from $to $layers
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
