# Lists one database's cells and clock nets, so that two databases can be compared in text.
# The router reads one database a session, so the start and the ECO's result are listed apart.
read_db $::env(LAYOUT)
set out $::env(LISTING)
file mkdir $out
set block [ord::get_db_block]

# cells with a signal pin: taps, fill and decaps have none
set cells [open $out/cells.tsv w]
set count 0
foreach inst [$block getInsts] {
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  puts $cells [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  incr count
}
close $cells
if {$count == 0} {
  error "no cell with a signal pin in $::env(LAYOUT)"
}

# clock nets: their pins and the metal of their routed wire
# The tree builder marks the nets that it builds, and the clock ports' nets, as clock nets.
# A wire is listed by its shapes, layer by layer, with the rectangles of one straight run of
# metal joined, so that a route that keeps the metal and only splits a run into pieces of the same
# width, as the router may when it writes a net back, lists the same.
proc join_runs {boxes} {
  set joined 1
  while {$joined} {
    set joined 0
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $boxes]]
    set result {}
    foreach box $sorted {
      lassign $box x1 y1 x2 y2
      set merged 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a1 b1 a2 b2
        # one vertical run: the same x extent, overlapping or touching in y
        if {$a1 == $x1 && $a2 == $x2 && $y1 <= $b2 && $b1 <= $y2} {
          lset result $i [list $a1 [expr {min($b1, $y1)}] $a2 [expr {max($b2, $y2)}]]
          set merged 1
          break
        }
        # one horizontal run: the same y extent, overlapping or touching in x
        if {$b1 == $y1 && $b2 == $y2 && $x1 <= $a2 && $a1 <= $x2} {
          lset result $i [list [expr {min($a1, $x1)}] $b1 [expr {max($a2, $x2)}] $b2]
          set merged 1
          break
        }
      }
      if {$merged} {
        set joined 1
      } else {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

proc wire_shapes {wire} {
  set by_layer {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set layer "via [[$shape getTechVia] getName]"
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict lappend by_layer $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set words {}
  foreach layer [lsort [dict keys $by_layer]] {
    foreach box [lsort [join_runs [dict get $by_layer $layer]]] {
      lappend words "shape $layer $box"
    }
  }
  if {[llength $words] == 0} {
    error "a clock net's wire has no shape"
  }
  return $words
}

set by_name {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set by_name [$net getName] $net
  }
}
set listing [open $out/clock_nets.txt w]
set clock_nets 0
set clock_ports 0
foreach name [lsort [dict keys $by_name]] {
  set net [dict get $by_name $name]
  incr clock_nets
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
    incr clock_ports
  }
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $listing "net $name"
  foreach pin [lsort $pins] {
    puts $listing "  pin $pin"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $listing "  no wire"
  } else {
    foreach word [wire_shapes $wire] {
      puts $listing "  $word"
    }
  }
}
close $listing
if {$clock_nets == 0 || $clock_ports == 0} {
  error "$::env(LAYOUT) has $clock_nets clock nets and $clock_ports clock ports"
}
puts "listed $count cells and $clock_nets clock nets of $::env(LAYOUT)"
