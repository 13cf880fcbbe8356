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

# supply straps hide the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Physical" visible false
gui::set_display_controls "Shape Types/Routing/Special nets" visible false

file mkdir $results/pictures
save_image -resolution 0.1 $results/pictures/$stage.png
