# Pin order against the final DEF: every signal pin once, on the DEF's edge and layer, at its
# position, and the rows in order along each edge.
source handoff/ports.tcl
set table_file $::env(HANDOFF_PINS)
set def_file $::env(HANDOFF_DEF)

set def [def_pins $def_file]
lassign [dict get $def die] die_left die_bottom die_right die_top

# rows of the table
set header "edge,offset_um,pin,direction,layer,x_um,y_um"
set rows {}
set misses {}
set handle [open $table_file]
set seen_header 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {!$seen_header} {
    if {$line ne $header} {
      close $handle
      error "pin order: $table_file: header is not $header"
    }
    set seen_header 1
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    close $handle
    error "pin order: $table_file: line not understood: $line"
  }
  lassign $fields edge offset name direction layer x y
  foreach number [list $offset $x $y] {
    if {![string is double -strict $number]} {
      close $handle
      error "pin order: $table_file: not a number in: $line"
    }
  }
  if {[dict exists $rows $name]} {
    lappend misses "$name listed twice"
  }
  dict set rows $name [list $edge $offset $direction $layer $x $y]
}
close $handle
if {!$seen_header} {
  error "pin order: $table_file: no header"
}

# rows against the DEF
# Positions are the shape's centre, the edge is the one that the shape touches.
set tolerance 0.001
set counts {north 0 east 0 south 0 west 0}
dict for {name entry} [dict get $def pins] {
  lassign $entry direction use layer rect
  if {$use ne "signal"} {
    continue
  }
  if {![dict exists $rows $name]} {
    lappend misses "$name is not in the table"
    continue
  }
  lassign $rect left bottom right top
  set x [expr {($left + $right) / 2.0 - $die_left}]
  set y [expr {($bottom + $top) / 2.0 - $die_bottom}]
  if {abs($top - $die_top) < $tolerance} {
    set edge north
  } elseif {abs($right - $die_right) < $tolerance} {
    set edge east
  } elseif {abs($bottom - $die_bottom) < $tolerance} {
    set edge south
  } elseif {abs($left - $die_left) < $tolerance} {
    set edge west
  } else {
    lappend misses "$name lies on no edge in the DEF"
    continue
  }
  dict incr counts $edge
  set offset [expr {$edge in {north south} ? $x : $y}]
  lassign [dict get $rows $name] row_edge row_offset row_direction row_layer row_x row_y
  if {$row_edge ne $edge || $row_layer ne $layer || $row_direction ne $direction} {
    lappend misses "$name is $row_edge $row_layer $row_direction in the table, $edge $layer $direction in the DEF"
  } elseif {abs($row_x - $x) > $tolerance || abs($row_y - $y) > $tolerance || abs($row_offset - $offset) > $tolerance} {
    lappend misses "$name is at $row_x $row_y (offset $row_offset) in the table, [format %.3f $x] [format %.3f $y] in the DEF"
  }
}
dict for {name entry} $rows {
  if {![dict exists [dict get $def pins] $name]} {
    lappend misses "$name is in the table but not in the DEF"
  }
}

# order along each edge
set previous_edge ""
set previous_offset 0
set edge_rank {north 0 east 1 south 2 west 3}
dict for {name entry} $rows {
  lassign $entry edge offset
  if {![dict exists $edge_rank $edge]} {
    lappend misses "$name has no edge of the die: $edge"
    continue
  }
  if {$previous_edge ne ""} {
    set step [expr {[dict get $edge_rank $edge] - [dict get $edge_rank $previous_edge]}]
    if {$step < 0 || ($step == 0 && $offset < $previous_offset)} {
      lappend misses "$name is out of order after $previous_edge $previous_offset"
    }
  }
  set previous_edge $edge
  set previous_offset $offset
}

set summary "[dict size $rows] signal pins match $def_file ([join [lmap {edge count} $counts {list $edge $count}] {, }])"
exit [report_view "pin order" $misses $summary]
