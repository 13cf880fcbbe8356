set utilization 0.52

# macros from west to east, two to a pair
set macro_pairs {{*cstore.g_pair[[]0]*} {*cstore.g_pair[[]1]*} {*cbuf*}}

# gap between the pin edges of a pair, for the macros' hold buffers and pin wires
set pair_gap 7.560

# height from the top's outline
# The top stacks four banks, the middle row and six channels, 3 tall by 2 wide. The first row
# count whose channels come out 0.1 um under the plan's is taken; the top's snapping uses the rest.
# It is printed for each synthesis; the level's settings freeze the outline (bank_rows, bank_sites).
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set rows 120} {$rows < 400} {incr rows} {
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set die_width [expr {$sites * $site_width + 2 * $partition_margin}]
  set die_height [expr {$core_height + 2 * $partition_margin}]
  set top_width [expr {$die_width + 2 * $channel_width}]
  set top_height [expr {$top_aspect * $top_width}]
  set row_channel [expr {($top_height - 4 * $die_height - $middle_row_height) / 6.0}]
  if {$row_channel <= $channel_width - 0.1} {
    break
  }
}
puts [format "bank: cells %.1f um2, macros %.1f um2, at %.0f%%: core %d rows by %d sites, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$utilization * 100}] $rows $sites $die_width $die_height]

if {[info exists bank_rows]} {
  set rows $bank_rows
  set sites $bank_sites
  set die_width [expr {$sites * $site_width + 2 * $partition_margin}]
  set die_height [expr {$rows * $row_height + 2 * $partition_margin}]
  set frozen_core [expr {$rows * $row_height * $sites * $site_width}]
  puts [format "bank: frozen outline %d rows by %d sites, die %.3f x %.3f um, cells and macros %.1f%% of the core" \
    $rows $sites $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $frozen_core}]]
}

# outline
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $partition_margin

# macros
# Pairs stand flush with the north and east edges of the core, placed from the east. In each
# pair the west macro is mirrored, so both pin edges face the gap; neighbouring pairs touch back
# to back, so no short row is left between them. The register files are one master.
set macros [register_file_instances]
if {[llength [register_file_masters]] != 1} {
  error "bank: register files of [llength [register_file_masters]] masters: [register_file_masters]"
}
lassign [master_size [[lindex $macros 0] getMaster]] macro_width macro_height
set core_right [expr {$partition_margin + $sites * $site_width}]
set core_top [expr {$partition_margin + $rows * $row_height}]
set macro_y [snap_down [expr {$core_top - $macro_height}] $macro_step_y]
set east_x [expr {$core_right - $macro_width}]
foreach pattern [lreverse $macro_pairs] {
  set pair {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend pair [$inst getName]
    }
  }
  if {[llength $pair] != 2} {
    error "macro pair $pattern matches [llength $pair] macros"
  }
  set west_x [expr {$east_x - $pair_gap - $macro_width}]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $macro_y] -orientation MY -exact
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $macro_y] -orientation R0 -exact
  set east_x [expr {$west_x - $macro_width}]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
set macro_left [expr {$east_x + $macro_width}]

# strip between the macros and the core's north edge
# It is under one row high, so no cell could sit there. It is blocked over the macros alone: the
# top row of each pair's gap holds taps and hold buffers.
if {$core_top - $macro_y - $macro_height > 0.001} {
  foreach inst $macros {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {$macro_y + $macro_height}] \
      [expr {double([$box xMax]) / $dbu}] $core_top]
  }
}
