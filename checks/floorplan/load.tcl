# settings and libraries
source flow/common/libraries.tcl
set level $::env(LEVEL)
set def_file $::env(DEF)
source flow/common/settings.tcl
source flow/floorplan/plan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# partitions as the top sees them; a test case brings its own
if {[info exists ::env(PARTITION_LEFS)]} {
  set partition_lefs $::env(PARTITION_LEFS)
} else {
  set partition_lefs {}
  foreach partition $partitions {
    lappend partition_lefs [partition_dir $partition]/views/$partition.lef
  }
}
foreach lef $partition_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set misses 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# one line per figure: name, value, limit, verdict
proc figure {name value limit pass} {
  if {$pass} {
    set verdict pass
  } else {
    set verdict MISS
    incr ::misses
  }
  puts [format "%-5s %-48s %-14s %s" $verdict $name $value $limit]
}

proc finish {} {
  if {$::misses > 0} {
    puts "$::misses figure(s) missed in $::def_file"
    exit 1
  }
  exit 0
}

proc is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
