set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set block_x [snap_down $channel_width $block_step_x]
set top_width [expr {$die_width + 2 * $block_x}]

# free M7 columns over the bank, in its own coordinates
# The bank is placed as built above the middle row (banks 0 and 1) and mirrored about x below
# it (banks 2 and 3), so the south edge always faces the middle row. South pins stand under the
# top's free M7 columns: bank 0 and bank 3 are reached over their neighbour on M7. The pins keep
# 2 um from a band's edge, where the top's outer M7 power strap stands.
set columns {}
foreach column [m7_free_columns $top_width] {
  lappend columns [list [expr {[lindex $column 0] - $block_x + 2.0}] [expr {[lindex $column 1] - $block_x - 2.0}]]
}

# command words, configuration and clock toward the crossbar, middle-row west
set crossbar_ports [ports_of {clk rst_n scan_en scan_in* scan_out* xb_* st_*}]
lassign [lindex $columns 1] from to
place_port_row $crossbar_ports bottom $from $to {M5}

# any-hit requests and responses toward the any-hit partition, middle-row east
set anyhit_ports [ports_of {ahq_* ahs_*}]
lassign [lindex $columns 2] from to
place_port_row $anyhit_ports bottom $from $to {M5}

# return stream toward the top's return unit in the east channel, below the macros
set return_ports [ports_of {ret_*}]
set macro_bottom $die_height
foreach inst [register_file_instances] {
  set macro_bottom [expr {min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu - $macro_halo_y)}]
}
place_port_row $return_ports right [expr {$partition_margin + 0.5}] $macro_bottom {M4 M6}

# distance updates toward the traversal ports on the west edge
set update_ports [ports_of {du_*}]
place_port_row $update_ports left [expr {$die_height * 0.25}] [expr {$die_height * 0.75}] {M4 M6}
