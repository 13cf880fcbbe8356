source flow/common/libraries.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(RESULTS)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition $partitions {
  read_lef build/flow/$partition/views/$partition.lef
}
read_def $results/$stage.def

# supply straps hide the cells, so this throwaway copy drops them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

file mkdir $results/pictures
save_image -resolution 0.1 $results/pictures/$stage.png
