# bumps as power sources
set bump_pitch 50.0
set bump_size 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# No point of the die may lie farther from a bump of each rail, in x and in y, than in the
# release, whose 198.9 x 298.4 um die leaves 36.95 um in x and 36.68 um in y.
set bump_reach 37.0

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

# pad centres of both rails along one axis, as {VDD lines} {VSS lines}, centred on the die
# The rails take turns on lines half a pitch apart, as many as fit, like a chessboard. Where a
# rail would then leave an edge beyond the reach, one more line is tried, which goes to VDD.
# Where that fails too, the axis is shared: both rails stand on the same lines a pitch apart,
# the fewest that reach both edges, and the other axis keeps them apart.
proc bump_lines {length shared} {
  set half [expr {$::bump_pitch / 2}]
  set per_rail [expr {int(floor(($length - $::bump_size - $half) / $::bump_pitch)) + 1}]
  set counts [list [expr {2 * $per_rail}] [expr {2 * $per_rail + 1}]]
  if {!$shared} {
    foreach count $counts {
      set first [expr {($length - ($count - 1) * $half) / 2}]
      if {$first < $::bump_size / 2} {
        continue
      }
      set rails {{} {}}
      for {set index 0} {$index < $count} {incr index} {
        lset rails [expr {$index % 2}] end+1 [expr {$first + $index * $half}]
      }
      if {[lines_reach $length [lindex $rails 0]] && [lines_reach $length [lindex $rails 1]]} {
        return $rails
      }
    }
    return {}
  }
  for {set count 1} {$count < 100} {incr count} {
    set first [expr {($length - ($count - 1) * $::bump_pitch) / 2}]
    set lines {}
    for {set index 0} {$index < $count} {incr index} {
      lappend lines [expr {$first + $index * $::bump_pitch}]
    }
    if {[lines_reach $length $lines]} {
      return [list $lines $lines]
    }
  }
  return {}
}

proc lines_reach {length lines} {
  return [expr {[lindex $lines 0] <= $::bump_reach && $length - [lindex $lines end] <= $::bump_reach}]
}

# the release's chessboard on both axes where it reaches, else one axis shared
set x_lines [bump_lines $die_width 0]
set y_lines [bump_lines $die_height 0]
if {$x_lines eq "" && $y_lines eq ""} {
  error "bumps: neither axis of the $die_width x $die_height um die reaches within $bump_reach um with the rails apart"
} elseif {$x_lines eq ""} {
  set x_lines [bump_lines $die_width 1]
} elseif {$y_lines eq ""} {
  set y_lines [bump_lines $die_height 1]
}

file mkdir $results/reports
set sources [open $results/reports/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} rail {0 1} {
  set straps [m9_straps $net_name]
  set columns [lindex $x_lines $rail]
  set rows [lindex $y_lines $rail]
  set points {}
  set pads 0
  # Each M9 strap under a pad gets three source points, at the pad's centre and 5 um above and
  # below it.
  foreach y $rows {
    foreach x $columns {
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
  set reach_x [expr {max([lindex $columns 0], $die_width - [lindex $columns end])}]
  set reach_y [expr {max([lindex $rows 0], $die_height - [lindex $rows end])}]
  puts [format "bumps of %s: %d pads in %d columns and %d rows, %d source points, reach %.2f um in x and %.2f um in y" \
    $net_name $pads [llength $columns] [llength $rows] [llength $points] $reach_x $reach_y]
}
close $sources
