source flow/common/libraries.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

source flow/common/settings.tcl

# stage order
set stages {synth floorplan power_grid scan_swap global_place spares scan_stitch place cts global_route route finish views}
set previous_stage [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
if {[info exists ::env(VIEW_SOURCE)]} {
  set previous_stage $::env(VIEW_SOURCE)
}
set tree_built [expr {[lsearch $stages $previous_stage] >= [lsearch $stages cts]}]

# liberty
# Stages that repair hold read the fast corner as well; the macro's typical view serves both.
if {![info exists corners]} {
  set corners {slow}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs([dict get {slow SS fast FF} $corner]) {
    read_liberty -corner $corner $lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner [partition_dir $partition]/views/${partition}_$corner.lib
  }
}

# design
if {$stage eq "floorplan"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach partition $partitions {
    read_lef [partition_dir $partition]/views/$partition.lef
  }
  read_verilog $results/synth.v
  link_design $level
} else {
  read_db $results/$previous_stage.odb
}

# constraints
# After the tree the port budgets count from the registers' mean clock arrival.
if {$tree_built} {
  set ::clock_tree_built 1
}
if {[info exists view_sdc]} {
  read_sdc $view_sdc
} else {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_layout

# flops made anew by the scan swap join their unit's region again
# Repair buffers stay free: most of them repeat long wires between regions and partitions.
proc join_regions {} {
  if {[llength [[ord::get_db_block] getGroups]] == 0} {
    return
  }
  uplevel #0 source flow/floorplan/groups.tcl
  group_units
}
