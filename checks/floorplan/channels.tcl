source checks/floorplan/load.tcl

if {$level ne "hitbuf"} {
  puts "$level has no channels: they are the top's"
  exit 0
}

# The specification's channels: gaps between partitions, and between a partition and the die
# edge, at most 12 um wide. The crossbar's placement region in the middle row counts as a floor
# element beside the partitions.
set channel_limit 12.0
set elements {}
foreach inst [$block getInsts] {
  if {[is_block $inst]} {
    lappend elements [list [$inst getName] {*}[box_microns [$inst getBBox]]]
  }
}
foreach region [$block getRegions] {
  if {[$region getName] eq "crossbar"} {
    foreach box [$region getBoundaries] {
      lappend elements [list crossbar {*}[box_microns $box]]
    }
  }
}
if {[llength $elements] == 0} {
  puts "no partition in $def_file"
  exit 1
}

# the nearest facing neighbour on each side of each element
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0.001}]
}
set channels {}
foreach element $elements {
  lassign $element name x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west { set best [list die $x0] }
      east { set best [list die [expr {$die_width - $x1}]] }
      south { set best [list die $y0] }
      north { set best [list die [expr {$die_height - $y1}]] }
    }
    foreach other $elements {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} {
        continue
      }
      set gap ""
      if {$side eq "west" && $ox1 <= $x0 + 0.001 && [overlap $y0 $y1 $oy0 $oy1]} { set gap [expr {$x0 - $ox1}] }
      if {$side eq "east" && $ox0 >= $x1 - 0.001 && [overlap $y0 $y1 $oy0 $oy1]} { set gap [expr {$ox0 - $x1}] }
      if {$side eq "south" && $oy1 <= $y0 + 0.001 && [overlap $x0 $x1 $ox0 $ox1]} { set gap [expr {$y0 - $oy1}] }
      if {$side eq "north" && $oy0 >= $y1 - 0.001 && [overlap $x0 $x1 $ox0 $ox1]} { set gap [expr {$oy0 - $y1}] }
      if {$gap ne "" && $gap < [lindex $best 1]} {
        set best [list $other_name $gap]
      }
    }
    lassign $best neighbour gap
    if {$neighbour eq "die"} {
      set key "$name $side to die edge"
    } else {
      set key "[join [lsort [list $name $neighbour]] { to }]"
    }
    dict set channels $key $gap
  }
}
dict for {key gap} $channels {
  if {$gap < 0.001} {
    continue
  }
  figure "channel $key" [format "%.3f um" $gap] "<= $channel_limit um" [expr {$gap <= $channel_limit + 0.0005}]
}

# channels hold only repeaters, pipeline flops and wires, besides the return unit and the
# register port, which the plan puts there, and the spare clusters, which the plan lays over every
# level's standard-cell area; a spare cell is known by its name and its kind's master
set spare_masters {
  inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 aoi22 AOI22x1
  oai22 OAI22x1 ao22 AO22x1 tiehi TIEHIx1 tielo TIELOx1 flop SDFHx1
}
set logic_in_channels 0
set spares_in_channels 0
set example ""
foreach inst [$block getInsts] {
  if {[is_block $inst] || ![$inst isPlaced]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|DFF|SDF|ICG|TAP|FILL|DECAP|TIE)} $master_name]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] in {return register_port crossbar}} {
    continue
  }
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && [dict exists $spare_masters $kind]
      && $master_name eq "[dict get $spare_masters $kind]_ASAP7_75t_R"} {
    incr spares_in_channels
    continue
  }
  set location [$inst getLocation]
  set x [microns [lindex $location 0]]
  set y [microns [lindex $location 1]]
  set inside 0
  foreach element $elements {
    lassign $element name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr logic_in_channels
    set example " (first [$inst getName])"
  }
}
figure "logic cells in channels$example" $logic_in_channels "= 0" [expr {$logic_in_channels == 0}]
puts [format "%-5s %-48s %s" info "spare gates in channels, outside the regions" $spares_in_channels]
finish
