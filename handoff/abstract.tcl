# Abstract and pin order of the top, from its final database.
set database $::env(HANDOFF_DATABASE)
set revision $::env(HANDOFF_REVISION)
set out $::env(HANDOFF_OUT)
set commit $::env(HANDOFF_COMMIT)
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# abstract
set abstract $out/$level.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle

# M7 open over the shader core's bands
# The writer blocks every layer in use over the whole die, M7 too, which would shut the core's
# bus out of its own bands. The M7 obstruction is cut to the columns between the database's
# full-height M7 obstructions, which are the bands that the floorplan reserved.
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] == 0} {
  error "abstract: the database holds no M7 band"
}
set columns {}
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  if {$band_left > $left} {
    lappend columns [list $left $band_left]
  }
  set left [expr {max($left, $band_right)}]
}
if {$left < [$die xMax]} {
  lappend columns [list $left [$die xMax]]
}
set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set in_obstructions 0
set cut 0
set written {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $text eq "LAYER M7 ;"} {
    set rectangle [string trim [lindex $lines [expr {$index + 1}]]]
    set next [string trim [lindex $lines [expr {$index + 2}]]]
    set whole_die [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $rectangle -> left bottom right top]
    if {$whole_die} {
      foreach value [list $left $bottom $right $top] edge $die_microns {
        if {abs($value - $edge) > 0.0005} {
          set whole_die 0
        }
      }
    }
    if {!$whole_die || [string match RECT* $next]} {
      error "abstract: M7 obstruction is not the whole die, but: $rectangle"
    }
    lappend written $line
    foreach column $columns {
      lassign $column column_left column_right
      lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$column_left / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {$column_right / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    incr index
    incr cut
    continue
  }
  lappend written $line
}
if {$cut != 1} {
  error "abstract: found $cut M7 obstructions to cut, not one"
}

set handle [open $abstract w]
puts $handle "# $level $revision abstract, written by handoff/abstract.tcl at commit $commit from $database"
puts -nonewline $handle [join $written \n]
close $handle

# pin order
# Each signal pin has one shape on the die's edge. Its position is the shape's centre; the
# offset runs along the edge, west to east on the north and south edges, south to north on the
# east and west ones.
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin order: $name has [llength $bpins] pins, not one"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin order: $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] == $die_top} {
    set edge north
    set offset [expr {$x - $die_left}]
  } elseif {[$box xMax] == $die_right} {
    set edge east
    set offset [expr {$y - $die_bottom}]
  } elseif {[$box yMin] == $die_bottom} {
    set edge south
    set offset [expr {$x - $die_left}]
  } elseif {[$box xMin] == $die_left} {
    set edge west
    set offset [expr {$y - $die_bottom}]
  } else {
    error "pin order: $name lies on no edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend rows [list $edge [expr {$offset / $dbu}] $name $direction $layer \
    [expr {($x - $die_left) / $dbu}] [expr {($y - $die_bottom) / $dbu}]]
}

# north, east, south, west, and along each edge by offset; lsort is stable
set rows [lsort -real -index 1 $rows]
set rows [lsort -command {apply {{a b} {
  set rank {north 0 east 1 south 2 west 3}
  expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}
}}} $rows]

set table [open $out/${level}_pins.csv w]
puts $table "# $level $revision pin order, written by handoff/abstract.tcl at commit $commit from $database"
puts $table "# generated by make handoff; do not edit"
puts $table [format "# die %.3f x %.3f um; x_um and y_um are each pin shape's centre from the die's lower-left corner" \
  [expr {($die_right - $die_left) / double($dbu)}] [expr {($die_top - $die_bottom) / double($dbu)}]]
puts $table "# offset_um runs west to east on the north and south edges, south to north on the east and west edges"
puts $table "edge,offset_um,pin,direction,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge offset name direction layer x y
  puts $table [format "%s,%.3f,%s,%s,%s,%.3f,%.3f" $edge $offset $name $direction $layer $x $y]
}
close $table
puts "pin order: [llength $rows] signal pins"
