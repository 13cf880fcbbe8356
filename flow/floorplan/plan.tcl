# sites and rows
set site_width 0.054
set row_height 0.270

# partitions keep rows and grid this far inside their edge, clear of the pins
set partition_margin 0.540

# channels between partitions and at the die edge
# Block positions snap to 0.432 um in x and 2.16 um in y, so that the partition's pins on M3 and
# M5 and its rows stay on the top's tracks; a channel is therefore a little under 12 um.
set channel_width 12.0
set block_step_x 0.432
set block_step_y 2.160

# middle row: the any-hit partition's die height, which the banks' height follows
set middle_row_rows 134
set middle_row_height [expr {$middle_row_rows * $row_height + 2 * $partition_margin}]

# the top's outline is 3 tall by 2 wide
set top_aspect 1.5

# the shader core's M7 reservation: three bands a ninth of the die wide, centred at 1/6, 1/2, 5/6
set m7_band_centres {0.16667 0.5 0.83333}
set m7_band_share [expr {1.0 / 9.0}]

# macro keep-out
set macro_halo_x 1.080
set macro_halo_y 0.540

# SRAMs stand on multiples of the M4 pitch in y, so that their M4 pins lie on M4 tracks, where
# the router can reach them
set macro_step_y 0.048

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# bands as {x0 x1} in die coordinates, for a die of the given width
proc m7_bands {die_width} {
  set bands {}
  foreach centre $::m7_band_centres {
    set half [expr {$die_width * $::m7_band_share / 2.0}]
    lappend bands [list [expr {$centre * $die_width - $half}] [expr {$centre * $die_width + $half}]]
  }
  return $bands
}

# the free M7 width between the bands, as {x0 x1} columns
proc m7_free_columns {die_width} {
  set columns {}
  set left 0.0
  foreach band [m7_bands $die_width] {
    lappend columns [list $left [lindex $band 0]]
    set left [lindex $band 1]
  }
  lappend columns [list $left $die_width]
  return $columns
}

# area of standard cells and of macros in the linked netlist, in um2
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# the level's register files: its macros that are not partitions, by name
proc register_file_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::partitions} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc register_file_masters {} {
  set masters {}
  foreach inst [register_file_instances] {
    lappend masters [[$inst getMaster] getName]
  }
  return [lsort -unique $masters]
}

# width and height of a master in um
proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# puts ports in the given order along one die edge, from one coordinate to another,
# taking the layers in turn and every second track of each
proc place_port_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set horizontal [expr {$edge eq "bottom" || $edge eq "top"}]

  # free positions on each layer's tracks, every second track
  set positions {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set index 0
    foreach track $tracks {
      set micron [expr {double($track) / $dbu}]
      if {$micron >= $from && $micron <= $to && $index % 2 == 0} {
        lappend positions [list $micron $layer_name]
      }
      if {$micron >= $from} {
        incr index
      }
    }
  }
  set positions [lsort -real -index 0 $positions]
  if {[llength $positions] < [llength $ports]} {
    error "[llength $ports] ports on $edge from $from to $to um: only [llength $positions] places"
  }

  # spread the ports evenly over the places
  set step [expr {double([llength $positions]) / [llength $ports]}]
  set x_low [expr {double([$die xMin]) / $dbu}]
  set x_high [expr {double([$die xMax]) / $dbu}]
  set y_low [expr {double([$die yMin]) / $dbu}]
  set y_high [expr {double([$die yMax]) / $dbu}]
  set index 0
  foreach port $ports {
    lassign [lindex $positions [expr {int($index * $step)}]] along layer_name
    switch $edge {
      bottom { set location [list $along $y_low] }
      top { set location [list $along $y_high] }
      left { set location [list $x_low $along] }
      right { set location [list $x_high $along] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# port names of one interface, in bus order, from glob patterns
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
