source checks/floorplan/load.tcl
source checks/floorplan/routes.tcl

# The shader core's reservation: three vertical M7 bands, each a ninth of the die's width,
# centred at 1/6, 1/2 and 5/6 of it, over the full height. Each must be a routing obstruction
# on M7, and no supply strap, via, signal wire or pin of the top may touch M7 in it.
if {$level ne "hitbuf"} {
  puts "$level has no M7: the bands are the top's"
  exit 0
}
set bands {}
foreach centre {0.5 1.5 2.5} {
  set x0 [expr {($centre / 3.0 - 1.0 / 18.0) * $die_width}]
  set x1 [expr {($centre / 3.0 + 1.0 / 18.0) * $die_width}]
  lappend bands [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
}

proc in_band {x0 x1} {
  foreach band $::bands {
    lassign $band low high
    if {max($x0, $x1) > $low && min($x0, $x1) < $high} {
      return 1
    }
  }
  return 0
}

# obstructions
set tolerance [expr {round(0.01 * $dbu)}]
set index 0
foreach band $bands {
  lassign $band low high
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {[$box xMin] <= $low + $tolerance && [$box xMax] >= $high - $tolerance \
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  figure [format "band %d (%.2f to %.2f um) obstructed on M7" $index [microns $low] [microns $high]] \
    [expr {$covered ? "yes" : "no"}] yes $covered
  incr index
}

# supply shapes
set supply_in_bands 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_m7 [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {$on_m7 && [in_band [$box xMin] [$box xMax]]} {
        incr supply_in_bands
      }
    }
  }
}
figure "supply shapes on M7 in the bands" $supply_in_bands "= 0" [expr {$supply_in_bands == 0}]

# pins
set pins_in_bands 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box xMax]]} {
        incr pins_in_bands
      }
    }
  }
}
figure "pins on M7 in the bands" $pins_in_bands "= 0" [expr {$pins_in_bands == 0}]

# signal wires and vias
set wires_in_bands 0
proc count_band_shape {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {$layer eq "M7" && [in_band $x0 $x1]} {
    incr ::wires_in_bands
  }
}
for_each_route_shape $def_file count_band_shape
figure "signal shapes on M7 in the bands" $wires_in_bands "= 0" [expr {$wires_in_bands == 0}]
finish
