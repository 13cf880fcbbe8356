# bumps as power sources
set bump_pitch 50.0
set bump_size 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# centre lines of the M9 straps of a net
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $straps]
}

file mkdir $results/reports
set sources [open $results/reports/power_sources.toml w]
puts $sources "\[power\]"
# the first pad's centre, so that both rails' grids together are centred on the die
proc first_pad {length} {
  set per_rail [expr {int(floor(($length - $::bump_size - $::bump_pitch / 2) / $::bump_pitch)) + 1}]
  return [expr {($length - $::bump_pitch / 2 - ($per_rail - 1) * $::bump_pitch) / 2}]
}
set x_first [first_pad $die_width]
set y_first [first_pad $die_height]
foreach net_name {VDD VSS} {
  set straps [m9_straps $net_name]
  set points {}
  set pads 0
  # VSS pads sit half a pitch off VDD's in x and y, like a chessboard. Each M9 strap under a pad
  # gets three source points, at the pad's centre and 5 um above and below it.
  set shift [expr {$net_name eq "VDD" ? 0.0 : $bump_pitch / 2}]
  for {set y [expr {$y_first + $shift}]} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$x_first + $shift}]} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      set under {}
      foreach strap $straps {
        if {abs($strap - $x) <= $bump_size / 2} {
          lappend under $strap
        }
      }
      if {[llength $under] == 0} {
        continue
      }
      incr pads
      foreach strap $under {
        foreach offset {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps of $net_name: $pads pads, [llength $points] source points"
}
close $sources
