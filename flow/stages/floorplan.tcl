source flow/common/setup.tcl
source flow/floorplan/plan.tcl

# kept cells
# A metal fix reconnects the kept decode and revision cells (u_keep_*) by name, so they are set
# dont_touch as soon as the netlist is read: timing-driven global placement had already sized
# the bank's u_keep_accept and removed its u_keep_inv0. The finish stage checks the list.
set kept_report [open $results/reports/kept_cells.txt w]
set kept_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_keep_* [$inst getName]]} {
    $inst setDoNotTouch 1
    puts $kept_report "[$inst getName] [[$inst getMaster] getName]"
    incr kept_count
  }
}
close $kept_report
puts "kept cells: $kept_count set dont_touch"

# outline, macros and keep-outs
source flow/floorplan/$level.tcl

# tracks
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks

# taps
# The tap distance of 25 um keeps every site within the 30 um rule; rows are cut around the
# macros by the same halo that the placer keeps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
source flow/floorplan/taps.tcl

# pins
source flow/floorplan/${level}_pins.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def

# abstract for the top, until the partition's own views exist
if {$level ne "hitbuf"} {
  file mkdir $results/views
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
