# LEVEL is the flow's level (hitbuf for both tops); FLOW_DIR holds the partitions' views to read
source flow/common/libraries.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set base_dir $::env(BASE_DIR)
set_thread_count $::env(THREADS)
source flow/common/settings.tcl

set block ""
set dbu 1000

proc load_block {} {
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# the LEFs of the level, with the partitions' abstracts from FLOW_DIR
proc read_level_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach partition $::partitions {
    read_lef $::flow_dir/$partition/views/$partition.lef
  }
}

# one name a line, blank lines and comments aside
proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# violations of a router check report, all and those with a touched net among their sources
proc count_violations {report touched} {
  set total 0
  set on_touched 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr total
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] in $touched} {
          incr on_touched
          break
        }
      }
    }
  }
  close $file
  return [list $total $on_touched]
}

# the router's check of the whole loaded level
proc check_routing {report} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_routing_layer-$::max_routing_layer
  detailed_route -check_only -output_drc $report \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
}
