# taps for bare row pieces
# The placer gives no tap to some short row pieces, where a halo's edge cuts a row beside a macro
# or partition.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_reach 30.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tap_centres_by_row {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $taps
}

proc distance_to_taps {taps rows x} {
  set best 1e12
  foreach row_y $rows {
    if {![dict exists $taps $row_y]} {
      continue
    }
    foreach centre [dict get $taps $row_y] {
      set best [expr {min($best, abs($centre - $x))}]
    }
  }
  return $best
}

set taps [tap_centres_by_row]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set reach [expr {round($tap_reach * $dbu)}]
# ASAP7 wants every site within 30 um of a tap along both wells, which a row shares with the rows
# below and above. A piece that misses gets a tap in its middle, or one every 25 um.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set below [list $y [expr {$y - $row_step}]]
  set above [list $y [expr {$y + $row_step}]]
  set missing 0
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {5 * $site_step}]} {
    if {[distance_to_taps $taps $below $x] > $reach || [distance_to_taps $taps $above $x] > $reach} {
      set missing 1
      break
    }
  }
  if {!$missing} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set count [expr {max(1, int(ceil(double($width) / (25.0 * $dbu))))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[$box xMin] + ($index + 0.5) * $width / $count}]
    set x [expr {[$box xMin] + int(($x - [$box xMin]) / $site_step) * $site_step}]
    set tap [odb::dbInst_create $block $tap_master "TAP_ADDED_[$row getName]_$index"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    dict lappend taps $y [expr {$x + [$tap_master getWidth] / 2}]
    incr added
  }
}
puts "taps added to bare row pieces: $added"
