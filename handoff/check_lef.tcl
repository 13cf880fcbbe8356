# Abstract against the final DEF, read as the top's floorplan will read it: the cell's name and
# size, every pin with its direction, use, layer and shape, and M7 obstructed only between the
# shader core's bands.
source flow/common/libraries.tcl
source flow/floorplan/plan.tcl
source handoff/ports.tcl
set lef_file $::env(HANDOFF_LEF)
set def_file $::env(HANDOFF_DEF)
set cell_name $::env(HANDOFF_CELL)

read_lef $tech_lef
read_lef -library $lef_file
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL" || $master eq ""} {
  puts "lef: MISS: $lef_file has no cell $cell_name"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set def [def_pins $def_file]
lassign [dict get $def die] die_left die_bottom die_right die_top
set misses {}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set tolerance 0.001
if {abs($width - ($die_right - $die_left)) > $tolerance || abs($height - ($die_top - $die_bottom)) > $tolerance} {
  lappend misses "size $width x $height um, the DEF's die is [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um"
}

# pins of the abstract
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $shapes]
}

# against the DEF; supply pins by name and use, signal pins by their one shape
set supply 0
dict for {name entry} [dict get $def pins] {
  lassign $entry direction use layer rect
  if {![dict exists $lef_pins $name]} {
    lappend misses "$name is not in the abstract"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_use shapes
  if {$lef_direction ne $direction || $lef_use ne $use} {
    lappend misses "$name is $lef_direction $lef_use in the abstract, $direction $use in the DEF"
    continue
  }
  if {$use in {power ground}} {
    incr supply
    continue
  }
  if {[llength $shapes] != 1} {
    lappend misses "$name has [llength $shapes] shapes in the abstract"
    continue
  }
  lassign [lindex $shapes 0] lef_layer left bottom right top
  lassign $rect def_left def_bottom def_right def_top
  set moved 0
  foreach a [list $left $bottom $right $top] b [list $def_left $def_bottom $def_right $def_top] origin [list $die_left $die_bottom $die_left $die_bottom] {
    if {abs($a - ($b - $origin)) > $tolerance} {
      set moved 1
    }
  }
  if {$lef_layer ne $layer || $moved} {
    lappend misses "$name is $lef_layer {$left $bottom $right $top} in the abstract, $layer {$rect} in the DEF"
  }
}
dict for {name entry} $lef_pins {
  if {![dict exists [dict get $def pins] $name]} {
    lappend misses "$name is in the abstract but not in the DEF"
  }
}

# M7: obstructed over the free columns of the plan, full height, and open over the bands
set tolerance_band 0.002
set spans {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {abs($bottom) > $tolerance || abs($top - $height) > $tolerance} {
    lappend misses "M7 obstruction from y $bottom to $top um, not the full height"
  }
  lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set spans [lsort -real -index 0 $spans]
set columns [m7_free_columns $width]
if {[llength $spans] != [llength $columns]} {
  lappend misses "M7 obstructed in [llength $spans] spans ([join $spans {, }]), the plan has [llength $columns] columns between its bands"
} else {
  foreach span $spans column $columns {
    lassign $span span_left span_right
    lassign $column column_left column_right
    if {abs($span_left - $column_left) > $tolerance_band || abs($span_right - $column_right) > $tolerance_band} {
      lappend misses "M7 obstructed from $span_left to $span_right um, the plan's column is $column_left to $column_right um"
    }
  }
}

set summary "$cell_name [format %.3f $width] x [format %.3f $height] um, [dict size $lef_pins] pins ($supply supply) match $def_file, M7 open over [llength [m7_bands $width]] bands"
exit [report_view lef $misses $summary]
