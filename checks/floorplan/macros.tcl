source checks/floorplan/load.tcl

# Partitions: each SRAM stands upright, R0 with its pins on the west edge or MY with them on
# the east, and its pin edge faces at least the room for five hold buffers a pin beside it.
# The top: every bank's pins face the middle row, so banks 0 and 1 are as built and banks 2 and
# 3 mirrored about x.
set hold_room 5.4

if {$level eq "hitbuf"} {
  set expected {u_bank0 R0 u_bank1 R0 u_anyhit R0 u_bank2 MX u_bank3 MX}
  dict for {name orientation} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      figure "$name orientation" missing $orientation 0
      continue
    }
    set actual [$inst getOrient]
    figure "$name orientation" $actual $orientation [expr {$actual eq $orientation}]
  }
  finish
}

set macros {}
foreach inst [$block getInsts] {
  if {[is_block $inst]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "no macro in $def_file"
  exit 1
}
set core [box_microns [$block getCoreArea]]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$orientation ni {R0 MY}} {
    figure "$name orientation" $orientation "R0 or MY" 0
    continue
  }

  # free width in front of the pin edge, up to the next macro or the core's edge
  if {$orientation eq "R0"} {
    set room [expr {$x0 - [lindex $core 0]}]
  } else {
    set room [expr {[lindex $core 2] - $x1}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {min($y1, $oy1) - max($y0, $oy0) <= 0} {
      continue
    }
    if {$orientation eq "R0" && $ox1 <= $x0 + 0.001} {
      set room [expr {min($room, $x0 - $ox1)}]
    }
    if {$orientation eq "MY" && $ox0 >= $x1 - 0.001} {
      set room [expr {min($room, $ox0 - $x1)}]
    }
  }
  figure "$name $orientation room at its pins" [format "%.2f um" $room] ">= $hold_room um" \
    [expr {$room >= $hold_room}]

  # the router reaches an SRAM's M4 pins only along M4 tracks; R0 and MY keep y as drawn
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          incr off_track
          continue
        }
        set centre [expr {[[$inst getBBox] yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        if {$centre ni [$grid getGridY]} {
          incr off_track
        }
      }
    }
  }
  figure "$name pins off their tracks" $off_track "= 0" [expr {$off_track == 0}]
}
finish
