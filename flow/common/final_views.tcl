# The register files have no layout; a partition's GDS comes from its own finish stage.
# The partitions' layouts come from the flow folder of the grade being built; the ECO, which
# reads no grade settings, takes the release's. A derivative's top takes the partitions that
# its settings list in released_partitions from the release's folder.
proc write_final_views {results platform_dir partitions {flow_dir build/flow}} {
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v
  write_spef $results/final.spef

  set gds_files [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
  foreach partition $partitions {
    set partition_dir $flow_dir/$partition
    if {[info exists ::released_partitions] && $partition in $::released_partitions} {
      set partition_dir $::release_flow_dir/$partition
    }
    lappend gds_files $partition_dir/final.gds
  }
  # the cells that may be empty are given as one regular expression
  set empty_cells "^([join [library_register_files $partitions] |])\$"
  write_level_gds $platform_dir/KLayout/asap7.lyt $gds_files $empty_cells $partitions $results/final.gds
}

# register files: the macros of the libraries read that are not partitions
# A partition's GDS holds its register files as empty cells, so the top needs them as well.
proc library_register_files {partitions} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [$master getName] ni $partitions} {
        lappend masters [$master getName]
      }
    }
  }
  return [lsort -unique $masters]
}
