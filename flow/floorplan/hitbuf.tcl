set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_master [$db findMaster hitbuf_bank]
set anyhit_master [$db findMaster hitbuf_anyhit]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set anyhit_width [expr {double([$anyhit_master getWidth]) / $dbu}]
set anyhit_height [expr {double([$anyhit_master getHeight]) / $dbu}]

# outline
# The width is a bank's and two side channels; the height is one and a half times that.
set block_x [snap_down $channel_width $block_step_x]
set die_width [expr {$bank_width + 2 * $block_x}]
set sites [expr {int(round(($die_width - 2 * $partition_margin) / $site_width))}]
set rows [expr {int(round(($top_aspect * $die_width - 2 * $partition_margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $partition_margin}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $partition_margin

# rows of partitions from the south, with equal channels between them
# The top is a column of five rows: banks 0 and 1, the middle row, banks 2 and 3. Banks 0 and 1
# are placed as built, with their pins on the south edge; banks 2 and 3 are mirrored about x, so
# every bank's pins face the middle row. The middle row holds the any-hit partition in the east
# and the top's own crossbar and allocator in the west, beside the candidate ports.
set row_channel [expr {($die_height - 4 * $bank_height - $anyhit_height) / 6.0}]
puts [format "top: die %.3f x %.3f um, side channels %.3f um, row channels %.3f um" \
  $die_width $die_height $block_x $row_channel]
if {$row_channel > $channel_width} {
  error "row channels of $row_channel um are wider than $channel_width um"
}
set y3 $row_channel
set y2 [expr {$y3 + $bank_height + $row_channel}]
set middle_y [expr {$y2 + $bank_height + $row_channel}]
set y1 [expr {$middle_y + $anyhit_height + $row_channel}]
set y0 [expr {$y1 + $bank_height + $row_channel}]

# partitions
# Positions snap to the tracks of the partitions' pins: 0.432 um in x (M3, M5 and sites). In y
# a partition's side pins alternate between M4 (0.048 um) and M6 (0.064 um); placed as built at a
# multiple of both (0.192 um), both layers are on the top's tracks. Mirrored about x, a pin that
# stood at a track's offset from the grid lands at twice that offset, and no height puts both
# layers on track: a mirrored bank snaps its top edge so that its M4 pins are on track, and the
# top's M6 tracks are shifted over its height (hitbuf_pins.tcl, once the tracks are laid).
proc place_partition {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [snap_down $x $::block_step_x]
  if {$orientation eq "MX"} {
    set y [expr {[snap_down [expr {$y + $height - 0.024}] 0.048] + 0.024 - $height}]
  } else {
    set y [snap_down $y 0.192]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set anyhit_x [snap_up [expr {$die_width - $channel_width - $anyhit_width}] $block_step_x]
place_partition u_bank0 $block_x $y0 R0
place_partition u_bank1 $block_x $y1 R0
place_partition u_anyhit $anyhit_x $middle_y R0
place_partition u_bank2 $block_x $y2 MX
place_partition u_bank3 $block_x $y3 MX

# shader core's M7 reservation
set m7 [[ord::get_db_tech] findLayer M7]
foreach band [m7_bands $die_width] {
  lassign $band x0 x1
  odb::dbObstruction_create [ord::get_db_block] $m7 \
    [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
}

# placement regions of the top's own units
# Crossbar and allocator fill the middle row west of the any-hit partition. The return unit
# stands in the east channel at mid-height, the register port in the south channel.
proc add_region {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region $name
}
set middle_top [expr {$middle_y + $anyhit_height}]
add_region crossbar [list $block_x $middle_y [expr {$anyhit_x - $macro_halo_x}] $middle_top]
add_region return [list [expr {$die_width - $channel_width}] [expr {$middle_y - $row_channel}] \
  [expr {$die_width - $partition_margin}] [expr {$middle_top + $row_channel}]]
add_region register_port [list $block_x $partition_margin [expr {$die_width - $block_x}] $y3]

# units and the logic between them
source flow/floorplan/groups.tcl
group_units
group_free_cells
