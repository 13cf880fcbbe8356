source flow/common/libraries.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(RESULTS)
source flow/common/settings.tcl

# the documents' pictures go to a folder of their own
set pictures $results/pictures
if {[info exists ::env(PICTURES)]} {
  set pictures $::env(PICTURES)
}
file mkdir $pictures

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition $partitions {
  read_lef [partition_dir $partition]/views/$partition.lef
}
read_def $results/$stage.def

proc supply_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upper_layers {M7 M8 M9}
set lower_layers {M1 M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5}

# power grid above M6
# Only the top has supply straps above M6. Its grid picture shows them with their vias, the
# partitions' outlines, the M7 bands and the bump points of the IR-drop analysis, drawn as 3 um
# squares on the pad layer.
set upper_grid 0
foreach net [supply_nets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $upper_layers} {
        set upper_grid 1
      }
    }
  }
}
set hidden_in_grid {
  Instances/StdCells/Sequential
  Instances/StdCells/Combinational
  Instances/StdCells/Level\ shifter
  Instances/StdCells/Clock\ tree/Clock\ gate
  Instances/StdCells/Clock\ tree/Buffer/Inverter
  Instances/StdCells/Buffers/Inverters/Timing\ opt.
  Instances/StdCells/Buffers/Inverters/Netlist
  Instances/Physical/Fill\ cell
  Instances/Physical/Endcap
  Instances/Physical/Welltap
  Instances/Physical/Tie\ high/low
  Instances/Physical/Antenna
  Instances/Physical/Other
  Nets/Signal
  Nets/Clock
  Nets/Reset
  Nets/Scan
  Nets/Tie\ off
  Misc/Regions
}
if {$upper_grid} {
  set sources_file $results/reports/power_sources.toml
  if {![file exists $sources_file]} {
    error "no bump points: $sources_file is missing"
  }
  set channel [open $sources_file]
  set sources [read $channel]
  close $channel

  set pad [[ord::get_db_tech] findLayer Pad]
  set half [expr {round(1.5 * $dbu)}]
  set points {}
  foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $sources] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lappend points [odb::dbObstruction_create $block $pad \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  if {[llength $points] == 0} {
    error "no bump points in $sources_file"
  }
  puts "grid picture: [llength $points] bump points"

  set options {}
  foreach control [concat [lmap layer $lower_layers {string cat Layers/ $layer}] $hidden_in_grid] {
    lappend options -display_option [list $control false]
  }
  save_image -resolution 0.1 {*}$options $pictures/${stage}_grid.png

  foreach point $points {
    odb::dbObstruction_destroy $point
  }
}

# supply straps hide the cells, so this throwaway copy drops them
# The top's supply pins are its M9 straps, which cover two thirds of the die, so supply pins
# above M6 go as well.
foreach net [supply_nets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set upper 1
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $upper_layers} {
          set upper 0
        }
      }
      if {$upper} {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# controls hidden for the grid picture stay hidden in the renderer until shown again
set options {}
if {$upper_grid} {
  foreach control [concat [lmap layer $lower_layers {string cat Layers/ $layer}] $hidden_in_grid] {
    lappend options -display_option [list $control true]
  }
}
save_image -resolution 0.1 {*}$options $pictures/$stage.png
