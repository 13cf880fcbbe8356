set view_dir $::env(RESULTS)/views
file mkdir $view_dir

# constraints without driving cells
# A driving cell on the clock port would count its delay into every arc of the model. A grade's
# constraints source the release's file beside them, which is copied in its place.
proc copy_without_driving_cells {path copy} {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> sibling]} {
      copy_without_driving_cells [file join [file dirname $path] $sibling] $copy
      continue
    }
    puts $copy $line
  }
  close $file
}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
  set level_sdc constraints/$::env(LEVEL).sdc
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set level_sdc constraints/$::env(LEVEL)_$::env(GRADE).sdc
  }
  set view_sdc $view_dir/$::env(LEVEL)_view.sdc
  set copy [open $view_sdc w]
  copy_without_driving_cells $level_sdc $copy
  close $copy
}

# Sign-off names each view by its library's corner, the flow by its own corner name.
set corner_names {slow SS typical TT fast FF}

# typical view
# The flow defines no typical corner, so this session reads the typical cell libraries and the
# partitions' typical views itself; the register file has one view for every corner.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "typical"} {
  set level $::env(LEVEL)
  source flow/common/libraries.tcl
  source flow/common/settings.tcl
  foreach lib $corner_libs(SS) {
    read_liberty [string map {_SS_ _TT_} $lib]
  }
  foreach partition $partitions {
    read_liberty [partition_dir $partition]/views/${partition}_TT.lib
  }
  read_db $::env(RESULTS)/finish.odb
  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  write_timing_model -library_name ${level}_TT -cell_name $level $view_dir/${level}_TT.lib
} else {
  source flow/common/setup.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer

  # Each corner's timing model is written in a session of its own (VIEW_CORNER), since with
  # several corners loaded the fast view takes the slow clock-to-output.
  if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    if {$previous_stage in {route finish}} {
      extract_parasitics -for_timing
    } else {
      estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
    file copy -force $view_dir/${level}_$corner.lib $view_dir/${level}_[dict get $corner_names $corner].lib
  } else {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  }
}
