set utilization 0.55

# outline
# The height is the middle row's; the width follows from the cell area.
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows $middle_row_rows
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "anyhit: cells %.1f um2, macros %.1f um2, core %d rows by %d sites" \
  $cell_area $macro_area $rows $sites]

# The outline stays frozen from release 1.0 on, as the bank's does: the top's grid, channels and
# pins are drawn around it. The kept kind decode of release 1.2 changed the netlist's area from
# 967.9 to 975.9 um2, which would have widened the core by 7 sites (0.378 um) onto the top's VSS
# strap at the partition's west edge; the cells fill the frozen outline instead.
set sites 1163
puts [format "anyhit: frozen outline %d rows by %d sites, cells and macros %.1f%% of the core" \
  $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $partition_margin

# tag table macro
# It stands at the west end, mirrored so that its pins face the logic, flush with the core's
# south edge.
set macro [lindex [register_file_instances] 0]
lassign [master_size [$macro getMaster]] macro_width macro_height
set core_top [expr {$partition_margin + $rows * $row_height}]
set macro_y [snap_up $partition_margin $macro_step_y]
place_macro -macro_name [$macro getName] -location [list $partition_margin $macro_y] \
  -orientation MY -exact
$macro setPlacementStatus FIRM

# strip above the macro
# It is a few rows high and closed in by the macro, the edge and the halo; cells there would sit
# far from their logic, so it is kept empty.
set strip_right [expr {$partition_margin + $macro_width + $macro_halo_x}]
create_blockage -region [list $partition_margin [expr {$macro_y + $macro_height}] $strip_right $core_top]
